# Restharrow-HAT reference model

PAGE_BITS = 36
LINE_BITS = 33
COUNT_MAX = 2047
TOTAL_MAX = (1 << 24) - 1
HINT_TOTAL_MAX = (1 << 20) - 1
FOLDED = 1 << 63
CLEARED = 1 << 62
TENANTS = 256

OP_READ = 0
OP_WRITE = 1
OP_CLEAR = 2
OP_DROP = 3

COLD = 0
OWNED = 1
SHARED = 2


# record fields

def make_record(page, host, tenant, op):
    return (page << 14) | (host << 10) | (tenant << 2) | op


def split_record(record):
    page = (record >> 14) & ((1 << PAGE_BITS) - 1)
    host = (record >> 10) & 0xF
    tenant = (record >> 2) & 0xFF
    op = record & 0x3
    return page, host, tenant, op


def line_of(page):
    return page >> 3


def offset_of(page):
    return page & 0x7


def slice_of(line):
    result = 0
    for group in range(11):
        result ^= (line >> (3 * group)) & 0x7
    return result


def set_of(line):
    return line & 0x3F


def tag_of(line):
    return line >> 6


# entry fields

def is_folded(entry):
    return bool(entry & FOLDED)


def slots(entry):
    return [((entry >> (15 * i + 11)) & 0xF, (entry >> (15 * i)) & 0x7FF) for i in range(4)]


def make_slots(slot_list):
    entry = 0
    for i, (host, count) in enumerate(slot_list):
        if count:
            entry |= ((host << 11) | count) << (15 * i)
    return entry


def bitmap_of(entry):
    return entry & 0xFFFF


def total_of(entry):
    if is_folded(entry):
        return (entry >> 16) & TOTAL_MAX
    return sum(count for _, count in slots(entry))


def make_folded(bitmap, total):
    return FOLDED | (min(total, TOTAL_MAX) << 16) | (bitmap & 0xFFFF)


def slot_hosts_bitmap(entry):
    bitmap = 0
    for host, count in slots(entry):
        if count:
            bitmap |= 1 << host
    return bitmap


def class_of(entry):
    if is_folded(entry):
        return SHARED
    used = sum(1 for _, count in slots(entry) if count)
    return min(used, SHARED)


def owner_of(entry):
    if class_of(entry) != OWNED:
        return 0
    for host, count in slots(entry):
        if count:
            return host
    return 0


# update and clear

def add_count(entry, host, amount):
    """Adds amount accesses from host, keeping bit 62."""
    flag = entry & CLEARED
    body = entry & ~CLEARED
    if is_folded(body):
        bitmap = bitmap_of(body) | (1 << host)
        return flag | make_folded(bitmap, total_of(body) + amount)
    slot_list = slots(body)
    for i, (slot_host, count) in enumerate(slot_list):
        if count and slot_host == host:
            slot_list[i] = (host, min(count + amount, COUNT_MAX))
            return flag | make_slots(slot_list)
    for i, (_, count) in enumerate(slot_list):
        if count == 0:
            slot_list[i] = (host, amount)
            return flag | make_slots(slot_list)
    bitmap = slot_hosts_bitmap(body) | (1 << host)
    return flag | make_folded(bitmap, total_of(body) + amount)


def update(entry, host):
    return add_count(entry, host, 1)


def clear(entry=0):
    return 0


def clear_delta(delta=0):
    return CLEARED


def merge(fetched, delta):
    if delta & CLEARED:
        return delta & ~CLEARED
    if is_folded(delta):
        if is_folded(fetched):
            bitmap = bitmap_of(fetched)
        else:
            bitmap = slot_hosts_bitmap(fetched)
        return make_folded(bitmap | bitmap_of(delta), total_of(fetched) + total_of(delta))
    # A merge that folds adds every count in full, so a host's count
    # saturates at 2047 only while the entry keeps its slot form.
    bitmap = bitmap_of(fetched) if is_folded(fetched) else slot_hosts_bitmap(fetched)
    bitmap |= slot_hosts_bitmap(delta)
    if is_folded(fetched) or bin(bitmap).count("1") > 4:
        return make_folded(bitmap, total_of(fetched) + total_of(delta))
    result = fetched
    for host, count in slots(delta):
        if count:
            result = add_count(result, host, count)
    return result


# hint packing

def pack_hint(page, old_class, new_class, entry):
    host = owner_of(entry) if new_class == OWNED else 0
    total = min(total_of(entry), HINT_TOTAL_MAX)
    return (page << 28) | (old_class << 26) | (new_class << 24) | (host << 20) | total


def unpack_hint(hint):
    return {
        "page": hint >> 28,
        "old": (hint >> 26) & 0x3,
        "new": (hint >> 24) & 0x3,
        "host": (hint >> 20) & 0xF,
        "total": hint & HINT_TOTAL_MAX,
    }


# one-by-one model

class OneByOne:
    """Table after every record is applied in stream order, without a cache."""

    def __init__(self, table=None, enables=None):
        self.table = dict(table or {})
        self.enables = set(range(TENANTS)) if enables is None else set(enables)
        self.hints = []
        self.accesses = {}
        self.saturated = set()
        self.records = 0
        self.dropped_op = 0
        self.dropped_tenant = 0

    def entry(self, page):
        return self.table.get(page, 0)

    def apply(self, record):
        page, host, tenant, op = split_record(record)
        if tenant not in self.enables:
            self.dropped_tenant += 1
            return
        if op == OP_DROP:
            self.dropped_op += 1
            return
        self.records += 1
        old = self.entry(page)
        if op == OP_CLEAR:
            new = 0
            self.accesses[page] = 0
            self.saturated.discard(page)
        else:
            new = update(old, host)
            self.accesses[page] = self.accesses.get(page, total_of(old)) + 1
            if total_of(new) != total_of(old) + 1:
                self.saturated.add(page)
        self.table[page] = new
        if class_of(old) != class_of(new):
            self.hints.append(pack_hint(page, class_of(old), class_of(new), new))

    def run(self, stream):
        for item in stream:
            record = item[1] if isinstance(item, tuple) else item
            self.apply(record)
        return self

    def total_bounds(self, page):
        """Returns the lower and upper bound of the table's total after a flush."""
        lower = total_of(self.entry(page))
        upper = min(self.accesses.get(page, lower), TOTAL_MAX)
        return lower, max(lower, upper)


def apply_to_delta(delta, host, op):
    if op == OP_CLEAR:
        return clear_delta(delta)
    return update(delta, host)


def pending_result(fetched, accesses):
    """Merges a delta built from (host, op) pairs into the fetched entry."""
    delta = 0
    for host, op in accesses:
        delta = apply_to_delta(delta, host, op)
    return merge(fetched, delta)

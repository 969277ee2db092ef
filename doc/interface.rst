======================================
Restharrow-HAT interface specification
======================================

Restharrow-HAT has eight head record ports, one vector-table port with a
request and a response channel, one hint port for the placement engine, an
AXI4-Lite configuration port and scan ports. Every port works on ``clk``
except the AXI4-Lite port, which works on ``s_axi_aclk``. Every output is
driven from a flop, and every input is captured in a flop. The readies
``table_req_ready``, ``hint_ready`` and the AXI ready inputs may pass through
a few gates of a hold mux before their flop.

You find the formats of records, entries and hints, the entry rules and the
internal behaviour in the *Restharrow-HAT specification*.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 13 43

   * - Port
     - Dir
     - Width
     - Clock
     - Content
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.35 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``headK_valid`` (K = 0 to 7)
     - in
     - 1
     - ``clk``
     - head K offers a record
   * - ``headK_ready``
     - out
     - 1
     - ``clk``
     - the block can take a record from head K
   * - ``headK_record``
     - in
     - 50
     - ``clk``
     - page [49:14], host [13:10], tenant [9:2], op [1:0]
   * - ``table_req_valid``
     - out
     - 1
     - ``clk``
     - a request beat is offered
   * - ``table_req_ready``
     - in
     - 1
     - ``clk``
     - the neighbour takes the beat
   * - ``table_req_write``
     - out
     - 1
     - ``clk``
     - 1 for a half-line write, 0 for a fill read
   * - ``table_req_line``
     - out
     - 33
     - ``clk``
     - line number
   * - ``table_req_tag``
     - out
     - 7
     - ``clk``
     - {slice [6:4], pending index [3:0]}
   * - ``table_req_beat``
     - out
     - 1
     - ``clk``
     - half line of a write (offsets 0 to 3, or 4 to 7), 0 on a read
   * - ``table_req_data``
     - out
     - 256
     - ``clk``
     - four entries of a write, don't care on a read
   * - ``table_rsp_valid``
     - in
     - 1
     - ``clk``
     - a fill beat is offered
   * - ``table_rsp_ready``
     - out
     - 1
     - ``clk``
     - the block takes the beat
   * - ``table_rsp_tag``
     - in
     - 7
     - ``clk``
     - tag of the fill read
   * - ``table_rsp_beat``
     - in
     - 1
     - ``clk``
     - 0 for offsets 0 to 3, 1 for offsets 4 to 7
   * - ``table_rsp_data``
     - in
     - 256
     - ``clk``
     - four entries
   * - ``hint_valid``
     - out
     - 1
     - ``clk``
     - a hint is offered
   * - ``hint_data``
     - out
     - 64
     - ``clk``
     - the hint
   * - ``hint_ready``
     - in
     - 1
     - ``clk``
     - the placement engine takes the hint
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - configuration clock, ``clk`` divided by two
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``s_axi_aclk``
     - write byte address
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``s_axi_aclk``
     - write address handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - ``s_axi_aclk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``s_axi_aclk``
     - byte lanes of the write
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``s_axi_aclk``
     - write data handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - ``s_axi_aclk``
     - write response, OKAY (00) or SLVERR (10)
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``s_axi_aclk``
     - write response handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - ``s_axi_aclk``
     - read byte address
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``s_axi_aclk``
     - read address handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - ``s_axi_aclk``
     - read data, 0 with SLVERR
   * - ``s_axi_rresp``
     - out
     - 2
     - ``s_axi_aclk``
     - read response, OKAY (00) or SLVERR (10)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``s_axi_aclk``
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also SE of the clock gates, low in ``func``
   * - ``scan_in``
     - in
     - 37
     - both
     - chain inputs. Bit 4k+c is chain c of slice k, bits 32 to 35 the top's
       chains on ``clk``, bit 36 its chain on ``s_axi_aclk``.
   * - ``scan_out``
     - out
     - 37
     - both
     - chain outputs in the same order, low until the chains are stitched

The AXI4-Lite port has no PROT signals.

Handshakes
==========

A valid and ready pair transfers one item at each rising edge of its clock at
which both are high. The source keeps valid high and its payload stable until
the transfer, and the block does so for every channel that it drives. The
block's readies never wait for valid.

Heads
   ``headK_ready`` is high whenever the head's ingress can take a record.
   The block takes records at up to one per cycle from every head at once.

Table requests
   Each beat is complete in itself. A fill read asks for the whole line and
   is answered with two beats. A write carries one half line and gets no
   response. The two beats of a writeback leave as beat 0 and then beat 1,
   and they always leave before the fill read of the miss that evicted the
   line. Their tag carries the index of that miss. The writebacks of the
   flush itself carry index 0.

Table responses
   The block takes one response beat in every cycle, so ``table_rsp_ready``
   is high whenever the core domain is out of reset. The neighbour returns
   both beats of every fill read, in either order, with the read's tag.

Hints
   ``hint_ready`` may be held low for any time. Hints then wait in the block,
   and once the hint queues and then the pending lines are used up the records
   wait too. No hint is lost.

AXI4-Lite
   The slave holds one write address, one write data and one read address,
   and runs one access at a time, a write first when its address and data
   are both there. It can take and answer reads while a write waits for its
   address or data. No ready is high while an access runs or a response
   waits. It accepts a write's address and data in either order or
   together, and answers every write with one B and every read with one R.

Port timing
===========

The budgets are the external share of the cycle at the slow corner. The
internal share is what remains after 22 ps of setup uncertainty. Every minimum
delay is 0 ps for the hold check at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 34 16 17 17 16

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Internal (ps)
   * - ``headK_valid``, ``headK_record``
     - ``clk``
     - 330
     -
     - 388.7
   * - ``headK_ready``
     - ``clk``
     -
     - 330
     - 388.7
   * - ``table_req_*`` outputs, ``table_rsp_ready``
     - ``clk``
     -
     - 260
     - 458.7
   * - ``table_req_ready``, ``table_rsp_*`` inputs
     - ``clk``
     - 260
     -
     - 458.7
   * - ``hint_valid``, ``hint_data``
     - ``clk``
     -
     - 370
     - 348.7
   * - ``hint_ready``
     - ``clk``
     - 370
     -
     - 348.7
   * - ``s_axi_*`` inputs and outputs
     - ``s_axi_aclk``
     - 810
     - 810
     - 649.4
   * - ``scan_*``
     - both
     - shift only
     - shift only
     -

The clock period is 740.7 ps for ``clk`` and 1481.4 ps for ``s_axi_aclk``.
The clocks' rising edges are aligned at the pins, and the skew across both
trees and both levels is at most 120 ps.

Register map
============

The registers are 32 bits wide at word-aligned byte addresses, and they live
on ``clk`` in ``config_registers``. An access whose two low address bits are
not zero is answered with SLVERR and changes nothing.
Reserved bits read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 22 7 14 45

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x5248_4154
     - constant
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``FLUSH``. Writing 1 starts a flush of every slice, and the bit
       reads 1 until every slice has finished. Writing 0 has no effect, and
       so has writing 1 while a flush runs.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bit 0, flush busy, the same as ``CONTROL.FLUSH``
   * - 0x010
     - ``RECORDS``
     - RO
     - 0
     - records steered to slices, counted when the record enters its
       slice's queue in the ingress, which a busy slice can delay
   * - 0x014
     - ``DROPPED_OP``
     - RO
     - 0
     - records dropped for op 3
   * - 0x018
     - ``DROPPED_TENANT``
     - RO
     - 0
     - records dropped for a disabled tenant, op 3 included
   * - 0x01C
     - ``MISSES``
     - RO
     - 0
     - line misses of all slices (pending lines allocated)
   * - 0x020
     - ``WRITEBACKS``
     - RO
     - 0
     - dirty lines written back by all slices
   * - 0x024
     - ``HINTS``
     - RO
     - 0
     - hints transferred at the hint port
   * - 0x028
     - ``STALE_RESPONSES``
     - RO
     - 0
     - response beats dropped because their tag was not outstanding or the
       beat had already been received
   * - 0x100 + 4w
     - ``TENANT_ENABLE[w]``, w = 0 to 7
     - RW
     - 0xFFFF_FFFF
     - Bit b enables tenant 32w + b. A record's tenant t is looked up in
       word ``t[7:5]``, bit ``t[4:0]``.

The counters are 32 bits wide and wrap, and a core reset clears them. A
counter lags its events by up to three cycles, so a read can miss the events
of the last three cycles before the registers take it. The registers take a
read at the first ``clk`` edge after its AR handshake, or after the access
ahead of it.

An access gets SLVERR, and has no effect, when its address is not in the map,
when it writes a read-only register, or when the core domain is in reset. A
read with SLVERR returns 0. ``s_axi_wstrb`` selects the byte lanes written in
a RW register, and ``CONTROL.FLUSH`` is in lane 0. A write with no lane set
to a RW register gets OKAY and changes nothing.

Resets at the ports
===================

Edges are counted from the first edge of a clock after a reset pin changes.
A pin change that misses the setup time of that edge is counted from the next
one.

After a reset pin falls, no port of its domain takes a transfer at the sixth
or any later edge of that domain's clock. The reset passes two synchronizer
stages and two register stages before the port registers take it, so the
ports of the core domain close at the fifth ``clk`` edge. A transfer at that
edge or an earlier one is lost in the reset. After ``rst_n`` falls, the AXI
slave also takes no access at the eighth or any later edge of
``s_axi_aclk``, and an access that it took earlier is answered as described in
section Where requests meet. While the core domain is in reset,
``headK_ready``, ``table_req_valid``, ``table_rsp_ready`` and ``hint_valid``
are low. While the AXI domain is in reset, every AXI ready and valid output is
low.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - After
     - Outputs
     - High from
   * - ``rst_n`` rises
     - ``headK_ready``, ``table_rsp_ready``
     - the fifth ``clk`` edge
   * - ``rst_n`` rises while ``s_axi_aresetn`` is high
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - the fourth or fifth ``s_axi_aclk`` edge (the eighth or ninth ``clk``
       edge, depending on the phase of ``s_axi_aclk``)
   * - the later of the two pins rises
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - the eighth ``s_axi_aclk`` edge at the latest

An output that is high from edge N can first transfer at edge N+1.
The AXI readies stay low while a response is still waiting for its master. An
access that is offered in the first cycle after a reset ends waits for its
ready and then completes normally.

Slice ports
===========

The slice ``attribution_slice`` has the parameter ``PENDING_LINES`` (4 to 16,
default 8). Every output is driven from a flop at the pin, and every input is
captured in a flop at the pin, except ``clk``, ``rst``, ``scan_en`` and
``scan_in``. The slice's port budgets are held in its own constraints, and
the *Slice port budgets* give them by interface.

The pins lie on the slice's north edge, on M3 and M5. The top runs M7
supply straps of 0.544 um over each slice, centred 2.0 um from its west
edge and every 4.32 um after that, at every site and in both orientations,
and no slice pin comes within 0.3 um of such a strap. A far slice's legs
come down to its pins on M7 over the near slice, so a pin under a strap
would send its leg round it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Content
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, synchronized and pipelined by the top
   * - ``rec_valid``
     - in
     - 1
     - a record from the crossbar
   * - ``rec_data``
     - in
     - 42
     - page [41:6], host [5:2], op [1:0]
   * - ``rec_credit``
     - out
     - 1
     - one pulse for each record that leaves S0, op 3 records included
   * - ``req_valid``
     - out
     - 1
     - one request beat
   * - ``req_write``
     - out
     - 1
     - 1 for a half-line write, 0 for a fill read
   * - ``req_line``
     - out
     - 33
     - line number
   * - ``req_index``
     - out
     - 4
     - pending index, the low bits of the table tag
   * - ``req_beat``
     - out
     - 1
     - half line of a write, 0 on a fill read
   * - ``req_data``
     - out
     - 256
     - four entries of a write
   * - ``req_credit``
     - in
     - 1
     - one pulse for each request slot freed in the spine
   * - ``rsp_valid``
     - in
     - 1
     - one fill beat
   * - ``rsp_index``
     - in
     - 4
     - pending index of the beat
   * - ``rsp_beat``
     - in
     - 1
     - 0 for offsets 0 to 3, 1 for offsets 4 to 7
   * - ``rsp_data``
     - in
     - 256
     - four entries
   * - ``hint_valid``
     - out
     - 1
     - one hint
   * - ``hint_data``
     - out
     - 64
     - the hint
   * - ``hint_credit``
     - in
     - 1
     - one pulse for each hint slot freed in the spine's queue
   * - ``flush_start``
     - in
     - 1
     - one-cycle pulse that starts a flush
   * - ``flush_done``
     - out
     - 1
     - one-cycle pulse when the flush is complete
   * - ``event_miss``
     - out
     - 1
     - one pulse for each pending line allocated
   * - ``event_writeback``
     - out
     - 1
     - one pulse for each writeback queued, in a flush too
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also SE of the clock gates
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain outputs, low until the chains are stitched

Records, requests and hints cross the slice boundary against credits. The
sender holds the full count after reset, six record credits in the spine and
two request and two hint credits in the slice, and it never sends without a
credit. Each request beat takes one credit, so a writeback takes two. A slice
that receives an op 3 record drops it and returns its credit.

Responses have no flow control, and the slice takes one beat in every cycle at
any time. It ignores a beat for an index that is not allocated, that is at or
above ``PENDING_LINES``, or whose beat has already arrived. The spine sends no
second ``flush_start`` before ``flush_done``, and ``flush_done`` pulses once
the slice has sent every beat of the flush to the spine.

Where requests meet
===================

This section gives the outcome wherever two requests can meet on one address
or resource, or says that their order is free.

Two heads to one entry in one cycle
   The order between heads is free. Both records are counted. Because the
   order decides which slot a host takes, compare a slot-form entry as a set
   of {host, count} pairs. When one of the records is a clear, the entry may
   or may not include the other record's count.

Records of one head
   Records of one head for one slice, and so for one page, keep their order,
   since they pass the same queue to the same slice. Records of one head for
   different slices may be reordered, because a younger record can pass one
   that is held for a busy slice.

A record to a pending line
   The record updates the line's delta and raises no hint until the beat of
   its page has merged. Its count reaches the table with the line's next
   writeback.

A record meeting a beat merge or a line completion
   No count is lost. A record that reaches the page before the merge is
   merged with the fetched entry, and a record that reaches it later updates
   the merged entry. A record classed as a pending hit before the completion
   writes its result to the delta and to the entry macro. The page's class
   changes are reported as described under Hints of one page.

Writeback and re-fill of one line
   A line's writeback beats leave the block before any later fill read of
   the same line, including the fill read of a record that arrives right after
   the eviction. The neighbour must return, for every read, all writes to that
   line that it accepted earlier. A re-fill therefore returns the written-back
   entries.

Two fill beats
   The beats of one fill may arrive in either order and between the beats
   of other fills. Each beat merges into its four pages when it arrives, and
   the line completes when the second one has merged.

A response whose tag is not outstanding
   A beat for a tag that has no outstanding fill read, or for a beat that
   has already been received, is dropped and counted in
   ``STALE_RESPONSES``. A late response to a request from before a core
   reset is caught only while its tag is not outstanding again, so the
   neighbour must be reset with ``rst_n``.

Flush against records and fills
   Fills that are outstanding when a flush starts complete and merge first. A
   record that passed S0 before the slice saw ``flush_start`` is in the table
   after the flush, and a miss among them may still start its fill. No record
   that reaches S0 after ``flush_start`` starts a fill during the flush.
   Records that are still on their way to S0 wait and are processed after the
   flush. Which of the records in flight at the time of the ``CONTROL`` write
   fall on either side is free. A record accepted at a head port after the
   ``CONTROL`` write's B response reaches S0 after ``flush_start``. After the flush every line is invalid.

The end of a flush
   ``CONTROL.FLUSH`` reads 0 once every slice has handed its last write beat
   to the spine, and the last beats can still wait at the table port then.
   If you offer no records, the vector table holds every count of the covered
   records once ``table_req_valid`` has been low for three cycles in a row
   after ``CONTROL.FLUSH`` read 0.

Draining before a flush
   To cover every record in a flush, stop offering records and wait until
   the block is idle. The block holds no record when, for 64 cycles in a
   row, no record has been transferred at a head port, ``table_req_valid``
   has been low, no fill read has been outstanding and ``hint_valid`` has
   been low with ``hint_ready`` high.

A flush with ``hint_ready`` held low
   The flush can stall until hints are transferred again. It waits for every
   pending line to be released, and a line is released only after its merge
   hints have entered the slice's hint queue, which fills while the hint port
   is stalled.

A tenant-enable write with records in flight
   A record is filtered by the value that holds in the cycle after it enters
   the head port register. A record accepted before the write's first
   handshake is filtered by the old value, one accepted after its B response
   by the new value, and one accepted between them by either.

AXI accesses during a core reset
   The slave holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
   low while the core domain is in reset. An access that it accepted before
   it saw the reset and that the reset interrupts gets SLVERR. A read
   answered OKAY returns the values from before the reset. Whatever the
   response, the registers hold their reset values after the core reset.

AXI accesses during an AXI reset
   Every AXI ready and valid output is low, and an access in progress is
   dropped without a response. It may or may not have taken effect.

Both resets together
   Both of the above apply, and the order in which the two resets end is
   free. The slave opens when both domains are out of reset.

A read and a write offered together
   The slave can take both addresses at one edge. It runs them one at a
   time, and their order is free.

Hints of one page
   Between core resets, the hints of one page leave in the order of its class
   changes. Each hint's old class is the new class of the page's previous
   hint since the last core reset, and the first hint after a core reset has
   the class fetched from the table. When the block is idle the last hint's
   new class is the page's class.
   A merge hint is never overtaken by a later hint of its page. The order
   between hints of different pages is free, for hints raised in the same
   cycle too.

Totals and saturation
   A merge does not always give the total that applying the records one by
   one would give once a count has saturated. Check hosts, slot counts and
   classes exactly and folded totals against the bounds in the
   *Restharrow-HAT specification*, section Merge and record order.

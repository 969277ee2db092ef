top-setup-repair
================

The first placement of the top ran on the first synthesis of the top RTL
(43,286 cells, 22,219 registers) with a stand-in slice view of 96 x 126 um,
before the slice flow had written its own. The placement script then ran
timing-driven global placement, ``repair_design`` and detailed placement,
and timed the result with ideal clocks. It also held the registers of the
south head ports and the hint port in fences at their pins, which a later
run dropped (``top-far-slice-nets``).

The worst paths were logic depth under the wires of the spine: the read of
the configuration registers behind the AXI4-Lite request, the queue counters
of the head ingress behind the tenant lookup, and the column arbiters of the
table port.

::

   u_config_axi.request_address* -> u_config_registers.response_data[*]   -60.0 ps
   g_head[*].port_record*        -> g_head[*].g_queue[0].count[1]         -49.8 ps
   u_table_port.u_port_arbiter.mask* -> u_column_0.column_data[*]         -49.7 ps

A setup repair against the ideal clocks (``repair_timing -setup``) was added
after the first detailed placement, followed by a second detailed placement.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
   * - without setup repair
     - -60.0
     - -3,035
   * - with setup repair
     - 42.6
     - 0

The repair resized 24,594 cells, most of them to another threshold, and the
placed top had 56,814 cells, 7.0% of them SLVT. The stand-in view had flat
setup and output times, so the figures only show the effect of the step.

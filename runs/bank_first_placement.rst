Bank: first placement of the pipeline RTL
==========================================

Run ``bank-01`` took the first bank RTL with logic (commit c7ebb15) through
synthesis, the floorplan, scan insertion and detailed placement with
``make place-bank``. It is the first measure of the partition's size against
the plan.

Size
----

Synthesis gave 30,471 cells, of which 8 are the SRAMs, 8,835 flops, 35 clock
gates, 8 buffers and 5,487 inverters. The logic area was 4,763 um2 before
scan. After the scan swap, port buffers and placement repair the partition
held 34,661 cells (1,820 buffers, taps not counted) on 5,721 um2. Most flops
sit in three blocks of the RTL:

==================  =====
Block               Flops
==================  =====
``u_miss_table``    2,242
``u_wait_buffer``   1,976
``u_input_queue``   1,875
T2 to T5 stages     1,897
==================  =====

The plan's estimate is 22,000 cells and 4,400 to 5,000 um2 after hold
buffers and repair. The netlist is about 40% over that count and already over
the area before clock tree synthesis and hold repair.

Utilization
-----------

The floorplan check reports 60% of the 50 x 350 um core (cells, taps and the
eight SRAMs), against the target of 54% after hold buffers and repair::

    FAIL  utilization 59.7% of 17479 um2 (at most 54%), 36712 instances

Holding 54% with this netlist and the usual growth of clock tree and hold
repair would need about 20,600 um2 of core, a partition near 50 x 412 um.
The partition outline is set by the architecture, so the run only records the
miss. Every other floorplan and scan item of the check passes: macro column
and orientation, keep-outs, pin sides and layers, supply pins on M6, eight
chains of 1,115 to 1,116 flops.

Not checked
-----------

Clock tree, routing and hold repair were not run. Timing is at the slow
corner with ideal clocks and placement parasitics, and the SRAM arcs rest on
typical-only Liberty with a 10% derate, so every figure is an estimate.

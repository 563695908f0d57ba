Top: clock tree and repair after it
===================================

The top's tree has to meet the partitions' own trees. Each bank's slow
timing view gives 233 to 299 ps from its clock pin to its registers at the
sharpest slew (``min_clock_tree_path`` and ``max_clock_tree_path``), about
266 ps on average, so every top register must be clocked that much later
than the latest partition pin. The runs below were made on the placement of
the top's netlist with the finished bank's views (run bank-17) from the tree
on, in the order in which they decided the flow (run top-15, flow ece6593,
on the netlist of top-14, which came from the top's working RTL during the
reset rework, not from a commit). The trunk on M7 and the hold-buffer limit
were then committed in 98d0fdd and ece6593, and the same tree was built on
the frozen RTL in run top-16 (flow 3ffddc0). Figures are the stage's own
estimates at SS with propagated clocks.

Stock tree
----------

With the partitions' pins on the clock net, the tree builder balanced the
top's registers against their insertion delay and built 4,578 buffers and
561 mm of clock wire, with 695 to 1,163 ps of latency and 468 ps of skew.
With the flow's dont-use list it stopped at once, reporting that the tree
did not reach its root, because that list held the ICG cells of the design's
own clock gates. The list no longer bars them.

Trunk, taps and regions
-----------------------

``flow/scripts/top_clock_trunk.tcl`` builds a trunk of BUFx12f up the spine
from the clock port, stopping at the south region, each pair of partition
pins, the middle channel and the north region, with repeaters between at
most 150 um apart. A buffer beside each partition pin drives it. Each region
gets a tap for its registers and one for its clock gates, and each outer
strip a tap at its foot. The tree builder then works on the taps and the
gates' nets only. Four faults had to be found on the way:

- The tree builder moved the trunk's buffers to places of its own (a pin
  driver from y 282 to 457 um): the trunk is held FIRM while it runs.
- With the regions closed, its cells were legalized outside the boxes,
  which gave gated trees of 20 to 50 mm of wire and slews up to 660 ps: the
  regions are opened while it runs, and its cells then join the region they
  stand in.
- In a 2 um outer strip it could not reach a clock gate's root:
  the strips' nets are buffered by the script, with a repeater every pitch
  along the strip and a leaf buffer for each run of 16 registers.
- A delay cell that the tree builder used (HB1xp67, barred by the dont-use
  list, which it had not been given) hid gated registers from the balance
  step, so that a clock gate's 192 registers stayed 460 ps early.

``flow/scripts/top_clock_balance.tcl`` then delays the near partition pins
to the far ones, and each region tap and each clock gate until its
registers' mean arrival is within 10 ps of the latest partition pin plus
the view's latency behind it.

=====================================  ==============  ===============  ==============
step                                   partition pins  top registers    delay buffers
=====================================  ==============  ===============  ==============
trunk on M5, repeaters 60 um apart     596 to 601 ps   560 to 1,825 ps  0 (before)
same, balanced                         583 to 589 ps   849 to 1,819 ps  44
trunk on M7, repeaters 150 um apart    492 to 500 ps   (before)         0
same, balanced, gates apart            485 to 490 ps   750 to 817 ps    372
=====================================  ==============  ===============  ==============

Repair after the tree
---------------------

With the registers at about 750 ps, the 5% derates open about 75 ps between
an early and a late branch, and the input ports' budgets count from the
mean arrival. Every input port and many scan links therefore need hold
buffers: 28,351 of them in the repair after the tree, which at the stock
limit of 40% of the cells stopped the repair. The limit is now
100%. The placed top grows from 29,513 to 64,533 cells (5,308 to 8,658 um2
of cell area).

Open
----

- The insertion delay is large for a block of this size. It is set by the
  trunk to the far partition pins (about 490 ps) and the partitions' own
  266 ps. A faster trunk, a shorter tree in the partition, or both, would
  cut the hold buffers and the derate's share.
- Setup after the repair misses by about 90 ps, on input ports whose
  registers stand far from their pins (``next0_fill_valid``,
  ``next2_fill_valid``, ``net3_req_valid``).

Flat and shift timing of the routed levels
==========================================

The bank of run ``bank-17`` was timed with the project's own checks at
commit 40a47f2, with ``make flat-timing-bank`` and ``make shift-hold-bank``.
Both read the netlist and the SS and FF parasitics of the bank's sign-off
run (``build/signoff/l2c_bank/layout/final.v`` and
``parasitics/SS.spef``, ``FF.spef``), because that run is newer than the
flow's final stage. The top was not timed, because its flow has not yet
written a routed layout. Its detailed routing stopped with unrouted nets,
so ``make flat-timing`` and ``make shift-hold-top`` fail on the missing
``6_final.v``.

Flat timing of the bank
-----------------------

Each corner and mode ran in a session of its own, on the partition's own
SDCs. Every session passed.

======  =====  ===========  =========  ==================================================
corner  mode   setup        hold       worst paths
======  =====  ===========  =========  ==================================================
slow    func   +33.5 ps     +9.3 ps    setup ``u_ages.u_macro`` to
                                       ``t3_victim_tag[18]``, hold ``scan_in[0]`` to
                                       ``t4_tag_half[2]``
slow    shift  +4797.3 ps   +9.3 ps    setup ``ack_credit[2]`` to
                                       ``g_ack_credits[2].u_ack_credits.count[2]``,
                                       hold as in func
fast    func   +298.6 ps    +8.0 ps    setup ``u_input_queue.g_entry[1].stored[79]``
                                       to ``scan_out[7]``, hold as at slow
fast    shift  +5118.5 ps   +8.0 ps    setup ``ack_credit[3]`` to
                                       ``g_ack_credits[3].u_ack_credits.count[3]``,
                                       hold as at slow
======  =====  ===========  =========  ==================================================

The setup and hold figures at the slow corner equal the sign-off run's
(``setup_slack_ns=0.033461 hold_slack_ns=0.007992``). The worst hold path
is the first hop of chain 0, from the port through one buffer into the SI
pin of its first flop::

       3.4  138.1 v scan_in[0] (in)
      22.4  160.5 v load_slew4046/Y (BUFx4f_ASAP7_75t_R)
      25.2  185.7 v t4_tag_half[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
     171.3  171.3   clock network delay (propagated)
       8.0  179.3   clock uncertainty
      -1.6  177.6   library hold time
              8.0   slack (MET)

Shift timing of the bank
------------------------

With ``scan_en`` held at 1, as the sign-off shift mode holds it, 6401 of
the bank's 8099 scan flops have no clock in OpenROAD's timer, and 6688 SI
pins have no check. With ``scan_en`` free, every scan flop has a clock and
every scan hop is timed.

====================================  ===============  ===============
figure                                slow             fast
====================================  ===============  ===============
scan flops without a clock, held      6401             6401
scan flops without a clock, free      0                0
SI hold, worst of 8099                +7.9 ps          +8.7 ps
SI setup, worst                       +5227.4 ps       +5346.3 ps
chain ends (8 ``scan_out``), hold     +176.9 ps        +81.4 ps
paths from ``scan_en``, hold          +82.9 ps         +33.0 ps
====================================  ===============  ===============

The worst SI hold at both corners is again the first hop of chain 0, whose
flop sits behind a clock gate, so the shift mode as written leaves it
untimed. No scan hop between gated flops misses hold, and the layout stays
as it is.

What was not checked
--------------------

The top's flat timing in both modes and its shift timing were not run,
because there is no routed top. A trial of ``make flat-timing`` on the
netlist of the top's placed database linked the four bank copies and read
each copy's SPEF by instance path in all four sessions. The top's own nets
had no parasitics and no clock tree there, so its slacks are not recorded.

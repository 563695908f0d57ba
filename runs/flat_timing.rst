Flat and shift timing of the routed levels
==========================================

The bank of run ``bank-17`` was timed with the project's own checks at
commit 40a47f2, with ``make flat-timing-bank`` and ``make shift-hold-bank``.
Both read the netlist and the SS and FF parasitics of the bank's sign-off
run (``build/signoff/l2c_bank/layout/final.v`` and
``parasitics/SS.spef``, ``FF.spef``), because that run is newer than the
flow's final stage.

The top was timed with ``make flat-timing`` and ``make shift-hold-top`` on
the final layout of run ``top-16`` (RTL 9d12d99), with the same scripts. The flow's final
report kept no parasitics for it, because its extraction found 2324
shorted nets. The netlist and parasitics were taken
from ``signoff run signoff/l2c_port.toml --only parasitics -j 4`` instead,
written to a build folder of its own and given to the targets as
``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``, ``SHIFT_TOP_NETLIST`` and
``SHIFT_TOP_SPEF``. That run failed its own check on 3 of 68,703 loaded
nets (``_26357_``, ``_26365_``, ``trunk_net_11_1``). The top's figures
therefore rest on a layout with shorts and are not sign-off figures.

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

Flat timing of the top
----------------------

The top netlist was linked over the four bank copies, each with the bank's
sign-off parasitics by instance path. The functional mode fails setup at
both corners, and hold fails at the fast corner in both modes.

======  =====  ===========  =========  ==================================================
corner  mode   setup        hold       worst paths
======  =====  ===========  =========  ==================================================
slow    func   -522.3 ps    +0.4 ps    setup ``u_crossbar.g_lane[1].data[78]`` to
                                       ``g_bank_link[1].u_lane.out_data[78]``, hold
                                       ``u_bank1/array_cmd_way[0]`` to
                                       ``u_array1.cmd_way[0]``
slow    shift  +217.9 ps    +0.4 ps    setup ``g_scan[0].u_lockup_bank2.u_latch`` to
                                       ``scan_out[0]``, hold as in func
fast    func   -202.2 ps    -23.5 ps   setup as at slow, hold ``u_array2.cmd_set[2]``
                                       to ``spare_22_flop_0``
fast    shift  +552.5 ps    -23.5 ps   setup as at slow, hold as in func
======  =====  ===========  =========  ==================================================

The setup path loses 862 ps on one wire of 189 fF behind a BUFx24, which
suggests that it runs through the shorts::

         1  189.4   23.4   49.1  971.7 ^ cross_buf888/Y (BUFx24_ASAP7_75t_R)
                  2598.7  862.4 1834.1 ^ g_bank_link[1].u_lane.out_data[78]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                               -522.3   slack (VIOLATED)

The worst hold path at the slow corner crosses the partition's boundary
(a bank's array command into the top's array port), which only a flat run
times with both levels' wires.

Shift timing of the top
-----------------------

With ``scan_en`` held at 1, 7264 of the top's 9247 scan cells (9215 flops
and 32 lockup latches) have no clock. With it free, every cell has a clock,
the slow corner passes, and 24 endpoints miss hold at the fast corner.

====================================  ===============  ===============
figure                                slow             fast
====================================  ===============  ===============
scan cells without a clock, held      7264             7264
scan cells without a clock, free      0                0
SI hold, worst of 9215                +1.6 ps          -23.5 ps (18)
chain ends (72), hold                 +25.9 ps         -22.2 ps (6)
paths from ``scan_en``, hold          +38.4 ps         +18.7 ps
setup, worst                          +299.5 ps        +581.0 ps
====================================  ===============  ===============

The worst miss is the hop into the spare flop ``spare_22_flop_0``, whose
clock arrives 91 ps after that of the flop before it::

      35.1  365.1 v u_array2.cmd_set[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      16.8  381.9 v rebuffer20396/Y (BUFx3_ASAP7_75t_R)
       5.7  387.6 v spare_22_flop_0/SI (SDFHx1_ASAP7_75t_R)
     421.0  421.0   clock network delay (propagated)
     -31.9  397.1   clock reconvergence pessimism
      14.0  411.1   library hold time
            -23.5   slack (VIOLATED)

A second run with ``scan_en`` held at 1 (``SHIFT_KEEP_SCAN_EN=1``) shows
which misses the shift mode as written would see. Ten of the 18 SI misses,
down to -23.5 ps (``spare_22_flop_0``) and -10.4 ps
(``g_ingress[1].u_ingress.tail_entry[97]``), have no check there, because
their flops sit behind clock gates. The other eight SI misses (down to
-3.1 ps) and the six lockup latches after bank2 (down to -22.2 ps) are
timed in that mode too. The layout was not changed, and the misses stand in
the open items as ``shift_hold_top``.

What was not checked
--------------------

The top's figures come from a layout with shorts, for which its own flow
gave no parasitics. The partitions at the top are the bank of ``bank-17``.
The shift timing of the top reads the bank as its timing views, so paths
inside a bank are covered by the bank's run alone.

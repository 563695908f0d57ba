Bank: routed with feedthroughs and the short tree
=================================================

Runs ``bank-25`` to ``bank-27`` took the RTL of f95d15d through the whole
bank flow (``make final-bank BUILD=build THREADS=4``), with the feedthrough
pins and repeaters and the short clock tree together for the first time. Each
run took 7 to 9 minutes to a routed database.

bank-25
-------

The first run stopped after the tree on two unconstrained endpoints::

    Problem: constraints: Warning: There are 2 unconstrained endpoints.
      last_fold_data[77]$_DFF_P_/D
      u_line_data_high.u_macro/wdata_in[13]

Both hang on an inverter whose input had no driver. Repair after placement
had taken the closing inverter of scan chain 5 (``scan_out_inverter_5``) as
the driver of that functional net, and the stitch after the tree removed
every old closing inverter. The stitch now keeps a closing inverter whose
output still has loads. Run again, the bank routed with no overflow and no
router violation, and missed setup at SS by 28.5 ps on feedthroughs::

    ft_north_in[4] -> ft_north_out[4]    -28.5 ps
      ft_north_4_in/Y (BUFx4f)            34.3
      ft_north_4_repeater0/Y (BUFx6f)    128.9
      ft_north_4_repeater1/Y (BUFx6f)     98.5

The first run, from the south port buffer over the tag SRAMs to the first
repeater row, takes 129 ps, because the route detours around the tags (see
the bank's feedthrough record). The budgets behind these figures were set
from that record in 8db3190 (420 ps from pin to pin).

bank-26 and bank-27
-------------------

The cell area left room under 54%, so ``bank-26`` drives the feedthroughs
with ``BUFx8`` port buffers and ``BUFx12f`` repeaters. Its worst slack stayed
at -29.6 ps, but the total fell from -555 to -242 ps.

The first top run on these views (``top-23``) stopped at global routing on
592 pins without an access point, all of them single pins on M3 in the
mirrored west copies. In a copy mirrored about the vertical axis only one
vertical layer can keep its tracks in line with the top's, so ``bank-27``
puts every pin of the south and north edges on an M5 track. That also gave
the crossbar's pins a wider spread, and the worst slack came to -5.4 ps.

=================================  =========  =========  =========
figure (SS unless named)           bank-25    bank-26    bank-27
=================================  =========  =========  =========
setup, worst (ps)                  -28.5      -29.6      -5.4
setup, total (ps)                  -555.0     -241.5     -18.6
endpoints failing                  many       many       7
hold, worst at FF (ps)             +9.0       +13.2      +8.0
T3 loop, registers only (ps)       not run    not run    +147.0
global route overflow              0          0          0
router violations                  0          0          0
cells                              36,031     35,683     35,876
cell area (um2)                    5,918.2    6,057.9    6,087.6
utilization with macros            51.6%      52.3%      52.5%
=================================  =========  =========  =========

The seven ends of ``bank-27`` are five bits of ``t3_victim_tag`` (up to
-5.4 ps) and one bit of two input-queue entries (-0.85 ps). The T3 figure
now counts only paths from registers into the miss-status table, because
``next_miss_ready`` with its 600 ps budget had become the worst path into
that table (76.8 ps) and says nothing about the loop that the respin
extends. The loop keeps 147.0 ps of the 150 ps that the respin needs.

bank-28 and its ECO
-------------------

The whole sign-off run of ``bank-27`` (``signoff run signoff/l2c_bank.toml
--record``) passed 27 checks and failed only the static drop::

    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 0.47529 % (at most 0.4), 3.33 mV at sram_clock_buffer_0 (14.31, 106.65)
        fail drop/VSS: 0.46114 % (at most 0.4), 3.23 mV at sram_clock_buffer_1 (14.742, 59.94)

Both points are the clock buffers of the tag SRAMs, which the tree had made
``BUFx16f`` cells, at the ends of the rows beside the tags. Only 13 nodes of
the grid dropped more than 2.8 mV, all around these two buffers, and the
average drop was 0.1 mV, so the grid itself was not short. ``bank-28`` gives
the SRAM clock buffers ``BUFx8`` cells, and its drop passes (sign-off's ir
and slack checks alone on its base layout, 658 s).

Its routed setup then missed by 26.1 ps in the flow's report and 6.3 ps in
sign-off's, on crossbar inputs into the input queue. The timing ECO
(``make eco-bank``, runs/bank_eco.rst) with a 10 ps margin resized or added
1,211 cells and rerouted 2,569 nets with no router violation, for +0.1 ps at
SS in the flow's report. A 3 ps margin left -1.26 ps and stopped the stage.

=================================  ===========  ============
figure (SS unless named)           bank-28      bank-28, ECO
=================================  ===========  ============
setup, flow's report (ps)          -26.1        +0.1
setup, sign-off (ps)               -6.3         +3.7
hold at FF, sign-off (ps)          +10.3        +9.1
T3 loop, registers only (ps)       +148.5       +147.2
static drop, VDD / VSS             passes       passes
cells                              36,030       36,361
cell area (um2)                    6,099.0      6,133.1
=================================  ===========  ============

The whole sign-off run of the ECO's layout (23.5 minutes, ``-j 6``) ends::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: ... die_area_um2=20483 ... cell_area_um2=6133.1 ... power_mw=68.396
             setup_slack_ns=0.00368 hold_slack_ns=0.009058 timed_endpoints=45683
    SIGNOFF PASS l2c_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Open
----

The feedthroughs still detour around the tag SRAMs, so runs over 120 um
remain. The T3 loop keeps 147.2 ps, 2.8 ps short of the 150 ps that the
respin needs.

Commits
-------

Commits: ``bank-25`` and ``bank-26`` ran working-tree states between 8db3190 and 36eef8c, ``bank-27`` the flow of 36eef8c, and ``bank-28`` with its ECO the flow of 9f5d436 (ECO stage of 1f77088). All ran on RTL f95d15d.

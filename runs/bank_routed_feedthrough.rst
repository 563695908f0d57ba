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

Open
----

The feedthroughs still detour around the tag SRAMs, so runs over 120 um
remain. The setup misses of ``bank-27`` go to a timing ECO on the routed
database.

Bank: output slew, inner-edge pins and the drop at row ends
===========================================================

The signed-off ``bank-28`` showed three faults once the top was routed
around it. Its ``next_miss_line[2]`` and ``[32]`` pins had their port
buffers up to 210 um inside, so that the top read 0.67 ns of slew on the
partition's pins. Its clock pin lay on the track of a top M6 strap, which a
wider strip brought to within 0.104 um of the pin (``top-34``). And its T3
reserve was 147.2 ps, under the 150 ps that the respin needs.

Runs
----

- ``bank-29`` sets a 320 ps max transition on the partition's outputs in
  every SDC, so that repair places the port buffers near their pins: the
  buffer of ``next_miss_line[2]`` moved to 44 um from its pin. After its
  ECO: setup +6.2 ps, hold +12.9 ps, T3 loop 200.2 ps.
- ``bank-30`` fixed the clock pin at y 200.464 um, between the top's straps,
  but on the partition's own VSS strap: the router shorted the two and no
  parasitics were written.
- ``bank-31`` put the clock pin at y 204.432 um, clear of both levels'
  straps (``BANK_CLOCK_PIN_Y`` gives the derivation). After its ECO: setup
  +6.9 ps, hold +10.4 ps, T3 loop 154.9 ps. Its whole sign-off run
  (``signoff run signoff/l2c_bank.toml -j 4``) failed two checks::

      FAIL  structure    fail drivers: 2 nets with drivers that can fight not listed
                         under [[allow]] what = "drivers": scan_out[6], scan_out[7]
      FAIL  ir           fail drop/VDD: 0.46243 % (at most 0.4), 3.24 mV at clkbuf_leaf_53_clk (15.066, 24.03)
                         fail drop/VSS: 0.48929 % (at most 0.4), 3.43 mV at clkbuf_leaf_53_clk (15.066, 24.3)

- ``bank-32`` placed every inner-edge pin in the band of the strap period
  that both levels leave free, the clock in the band's lowest slot
  (y 187.5 um). The tree stage missed setup by 47.3 ps (TNS -1,315 ps) and
  the ECO could not repair the -25.0 ps left after routing, on the input
  queue and on feedthrough outputs.
- ``bank-33`` kept the clock at y 204.432 um and the other pins in the band.
  It still routed at -20.8 ps, and was stopped. The pins stay as in
  ``bank-31``; the top keeps its grid 0.6 um from the partitions instead
  (``runs/top_closure.rst``).
- ``bank-34`` and ``bank-35`` are ``bank-31`` after the new ECO, below, and
  ``bank-36`` a variant of it that was not kept.

Causes and fixes
----------------

Both nets of the structure failure were dead. Repair had buffered the scan
outputs, and the restitch of the chains after the tree moved each port to a
new net, which left the old net with the port's name and a buffer chain
that drives nothing. The ECO now removes every cell that drives nothing,
spares aside (8 cells in ``bank-34``).

The drop sat at a leaf buffer of the tree (BUFx12f) 3.4 um into a row that
ends in the halo of the tag SRAM ``u_tag_high``. The rows there stop at
x 15.66 um, and the M5 straps at x 16.4 to 16.8 um stand in the halo, so the
rails are fed from the strap at x 11.2 um alone::

    clkbuf_leaf_53_clk,VDD,M1,15.0660,24.0300,0.696763
    VDD M2 0.0 24.021 15.66 24.039       (rail)
    VDD M5 11.232 ... 11.352             (last strap that crosses it)

Three rules were tried in the ECO, each moving clock buffers and then
legalizing and rerouting them with the repaired cells:

- ``bank-34`` moved every clock buffer that stood more than 2.4 um from the
  nearest VDD strap on its row toward it (67 buffers; at 2.0 um, 168
  buffers and a T3 loop of 148.2 ps). Its whole sign-off run passed all
  but the drop on VSS: 0.428% at ``sram_clock_buffer_6`` (39.37, 235.44),
  an SRAM clock buffer 1.3 um past the last strap of a row that ends at a
  register file.
- ``bank-35`` moves each leaf clock buffer that stands past the last strap
  of its row 1 um back over it (17 buffers). Its whole sign-off run
  (``signoff run signoff/l2c_bank.toml -j 5 --record``) passed 27 checks
  and failed the drop, now at a buffer higher in the tree::

      FAIL  ir    fail drop/VDD: 0.40271 % (at most 0.4), 2.82 mV at clkbuf_3_0__f_clk (15.066, 81.81)
                  fail drop/VSS: 0.42029 % (at most 0.4), 2.94 mV at clkbuf_3_0__f_clk (15.066, 81.54)

- ``bank-36`` moved that buffer as well, onto the strap. Setup after the
  ECO fell to -3.96 ps on three endpoints, which sizing could not repair,
  and the stage stopped.

=============================  =========  =========  =========  =========
figure                         bank-28    bank-31    bank-34    bank-35
=============================  =========  =========  =========  =========
setup after the ECO (ps)       +3.7       +6.9       +6.2       +2.3
hold after the ECO (ps)        +9.1       +10.4      +7.9       +7.3
T3 loop (ps)                   147.2      154.9      152.0      153.1
worst drop, sign-off           0.32%      0.49%      0.43%      0.42%
cells                          36,361     35,955     35,944     35,944
router violations              0          0          0          0
=============================  =========  =========  =========  =========

Setup and hold are the ECO's own timing (``eco_timing.rpt``) except for
``bank-28``, whose figures are its sign-off's; the loop is the stage
report's. The drop that is left comes from the rows that end in an SRAM's
halo, where the M5 straps at 16.4 to 16.8 um stand in the 2 um halo and
never cross the rows. A strap inside each row end, or rows that reach the
straps, would feed both sides; either changes the floorplan or the grid
and needs a whole new partition run.

bank-39: a strap at the rows' ends
-----------------------------------

``bank-39`` puts one more M5 pair into the core grid at x 15.3 um, inside
the rows that end at 15.66 um beside the tag SRAMs, so that those rows are
fed from both sides. Over the register files the pair runs between two
straps of the grid and costs about six M5 tracks. Everything else is the
flow of ``bank-35``.

The rebuilt partition came out of routing at -7.9 ps of setup, on two
feedthrough paths of 394 ps against the 390 ps that their budget leaves
and on two ack credit counters. The ECO's one round reached -6.9 ps: its
repair leaves the feedthroughs' repeaters and port buffers alone, because
the feedthrough flow keeps them. The ECO therefore swaps those cells on
paths short of its margin to their SLVT twins, which have the same outline
and pins, and runs in two rounds, the second repairing what the first
one's legalizing and routing moved. With a margin of 20 ps::

    round   setup (ps)  hold (ps)  SLVT swaps  changed cells  rerouted nets
    first      -5.19       8.36       210          --             --
    second     +9.83       8.33        15          95            224

The whole sign-off run (``signoff run signoff/l2c_bank.toml -j 8 --record``
with the folders of ``bank-39``) passed 27 checks, the drop among them, and
failed only on the open-items row of the drop, which nothing failed any
more::

    drop/VDD: 0.37543 % (at most 0.4), 2.63 mV at clkbuf_3_1__f_clk (8.91, 152.55)
    drop/VSS: 0.32 % (at most 0.4), 2.24 mV at u_sector_dirty.u_macro (46.78, 155.232)

With that row removed, the second whole run (the same command) gave::

    SIGNOFF PASS l2c_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its sign-off timing reads setup +10.1 ps and hold +6.4 ps, and power 68.2 mW.

=============================  =========  =========
figure                         bank-35    bank-39
=============================  =========  =========
setup after the ECO (ps)       +2.3       +9.8
hold after the ECO (ps)        +7.3       +8.3
T3 loop (ps)                   153.1      153.8
worst drop, sign-off           0.42%      0.375%
cells                          35,944     35,362
cell area (um2)                6,088.1    6,056.4
router violations              0          0
=============================  =========  =========

Commits
-------

``bank-29`` to ``bank-31`` ran the flow of 49d0f90 (``bank-30`` with the
first clock height), ``bank-32`` and ``bank-33`` a pin script that was not
kept, ``bank-34`` the ECO of 45c4af5, ``bank-35`` that of 6085990 and
``bank-36`` an uncommitted variant of it, and ``bank-39`` the flow of
bc78610. All ran on RTL f95d15d.

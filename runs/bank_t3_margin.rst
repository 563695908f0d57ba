Bank: T3 loop margin
====================

The miss-status loop (T3) must keep at least 150 ps of setup slack at the
slow corner for the respin's partition change. Run ``bank-02`` placed the
RTL of commit 3b7cfc8 and left only 63 ps on the paths into the table's
registers, 306 of 2,337 of them under 150 ps.

Failing paths
-------------

The worst paths start at the T2 line register, whose bits fan out to every
entry's compare, and at the per-beat fill state, and run through the waiter
and service selection::

    Startpoint: t2_line[26]$_DFF_P_
    Endpoint: u_miss_table.pre_victim[14]$_SDFF_PP0_
     158.5  158.5 v t2_line[26]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
     ...three repair buffers, then AO32, AO221 and three OR5 levels
              63.0   slack (MET)

    Startpoint: u_miss_table.filled[9][4]$_DFF_P_
    Endpoint: u_miss_table.waiter_valid[0][3]$_SDFFE_PP0P_
     ...20 cell levels
              66.1   slack (MET)

Of the 300 worst T3 ends, 182 start at ``u_miss_table.filled`` and 114 at
``t3_same_line_ahead``.

Cause and fix
-------------

Synthesis had built the loop for the full period, as it does for every path,
so the loop ended near zero slack in its own estimate and had nothing kept
back for the respin. The fix gives synthesis alone 180 ps of extra setup
margin on the table's registers (``flow/l2c_bank/synth_margin.sdc``). Layout
and sign-off still time the loop against the real clock. Synthesis then
restructured the compares and selections at no cost in area.

===========================  ==========  ==========
Figure (3_place, slow)       bank-02     bank-03
===========================  ==========  ==========
T3 loop worst slack          63.0 ps     150.7 ps
Worst setup slack            -38.1 ps    -23.6 ps
Total negative slack         -195.8 ps   -100.3 ps
Cells (taps not counted)     33,957      33,641
Cell area                    5,700 um2   5,696 um2
===========================  ==========  ==========

Paths for the RTL
-----------------

The six endpoints that still miss are T2's hit decision, fed by the row that
T4 forwards::

    Startpoint: t4_way[0]$_DFF_P_
    Endpoint: t3_hit_sectors[0]$_DFF_P_
     16 cell levels: way decode (fanout 17), forwarding mux (OAI22x1, 160 ps),
     tag bit compare (XOR2), AND4, OR5 and the sector select
             -23.6   slack (VIOLATED)

The same start reaches ``t3_hit_way[0]`` (-20.9 ps), ``t3_tag_hit``
(-16.3 ps) and ``t3_hit_sectors[1..3]``. Registering the decoded way (one-hot)
at T4, or the set match that selects the forwarded row one stage earlier,
takes the decode and its fan-out off this path.

The T3 margin of 150.7 ps is the last path counted before clock tree
synthesis, so the clock tree's skew and the repair after it can still take
part of it. Routing and sign-off timing were not run.

# Partition respin in spare gates

# The taps come from respin_taps.py with bank_fill_no_merge_taps.py:
# respin_tap names the base pin of each flop output and net, respin_loads
# the pins that move with the output each takes, and respin_late the nets
# past line_wait_n that a late output gates, each with its name.

# Matched entry whose fill has started, from the inverted flop outputs
set respin_gates {}
foreach pair {0 1 2 3 4 5} {
  set first [expr {2 * $pair}]
  set second [expr {2 * $pair + 1}]
  lappend respin_gates entry_pair_$pair OAI22 [list \
    A1 $respin_tap(pre_match_n_$first) A2 $respin_tap(fill_started_n_$first) \
    B1 $respin_tap(pre_match_n_$second) B2 $respin_tap(fill_started_n_$second)]
}
lappend respin_gates \
  entry_none_0 NOR2 {A entry_pair_0 B entry_pair_1} \
  entry_none_1 NOR2 {A entry_pair_2 B entry_pair_3} \
  entry_none_2 NOR2 {A entry_pair_4 B entry_pair_5} \
  entry_low NAND2 {A entry_none_0 B entry_none_1} \
  entry_low_none INV {A entry_low} \
  fill_started NAND2 {A entry_low_none B entry_none_2}

# Wait of the merge side, for the pins that take it. A pin that also
# carries a resident-side term takes the new wait only where the line
# matches, with the line match on the OAI22's fastest input. Past a cell of
# line_wait_n the gate reads that cell's output through an inverter.
set outputs [dict values $respin_loads]
if { "merge_go" in $outputs || "merge_go_matched" in $outputs } {
  lappend respin_gates line_wait INV [list A $respin_tap(line_wait_n)]
}
if { "merge_go" in $outputs } {
  lappend respin_gates merge_go NOR2 {A line_wait B fill_started}
}
if { "merge_go_matched" in $outputs } {
  lappend respin_gates merge_go_matched OAI22 \
    [list A1 $respin_tap(line_match) A2 line_wait B1 fill_started B2 line_wait]
}
# A late pair sits beside the line match's driver: the line match reaches
# the miss-status loop and the T4 dirty mask with the least slack of any
# input here, and the fill's terms come from registers
foreach {name driver} $respin_late {
  lappend respin_gates ${name}_n INV [list A $driver] \
    $name OAI22 [list A1 $respin_tap(line_match) A2 ${name}_n B1 fill_started B2 ${name}_n]
  lappend respin_beside $name $respin_tap(line_match) ${name}_n $respin_tap(line_match)
}

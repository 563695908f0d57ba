# Partition respin in spare gates

# The taps come from respin_taps.py with bank_fill_no_merge_taps.py:
# respin_tap names the base pin of each flop output and net, and
# respin_loads the pins that read line_wait_n with the output each takes.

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

# Wait of the merge side. A pin that also carries a resident-side term
# takes the new wait only where the line matches, with the line match on
# the OAI22's fastest input.
lappend respin_gates \
  line_wait INV [list A $respin_tap(line_wait_n)] \
  merge_go NOR2 {A line_wait B fill_started} \
  merge_go_matched OAI22 [list A1 $respin_tap(line_match) A2 line_wait B1 fill_started B2 line_wait]

name,figure,value
fib_lookup,bench_latency_cycles,43
fib_lookup,bench_lookups_per_16_cycles,15
fib_lookup,bench_traffic_from_ns,68949
fib_lookup,bench_traffic_to_ns,71162.2
fib_lookup,cell_area_um2,2632.75
fib_lookup,core_area_um2,99764.4
fib_lookup,die_area_um2,101218
fib_lookup,excepted_endpoints,0
fib_lookup,exceptions,2
fib_lookup,hold_slack_ns,0.010054
fib_lookup,period_ns,0.941
fib_lookup,power_mw,142.432
fib_lookup,setup_slack_ns,0.012643
fib_lookup,synth_cells,9189
fib_lookup,timed_endpoints,20450
fib_lookup,wire_length_um,385370
trie_segment,bench_latency_cycles,43
trie_segment,bench_lookups_per_16_cycles,15
trie_segment,bench_traffic_from_ns,68949
trie_segment,bench_traffic_to_ns,71162.2
trie_segment,cell_area_um2,1245.31
trie_segment,core_area_um2,13436.9
trie_segment,die_area_um2,13974.9
trie_segment,excepted_endpoints,0
trie_segment,exceptions,2
trie_segment,hold_slack_ns,0.01947
trie_segment,period_ns,0.941
trie_segment,power_mw,28.282
trie_segment,setup_slack_ns,0.013665
trie_segment,synth_cells,4933
trie_segment,timed_endpoints,6469
trie_segment,wire_length_um,96379.6

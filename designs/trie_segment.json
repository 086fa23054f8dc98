{
  "top": "trie_segment",
  "files": ["rtl/fib_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_256x64.sv", "rtl/trie_level.sv", "rtl/trie_node.sv",
            "rtl/trie_result.sv", "rtl/trie_segment.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fib_lookup_tb",
    "files": ["rtl/bus_station.sv", "rtl/data_ring.sv", "rtl/fib_lookup.sv", "rtl/nexthop_map.sv",
              "rtl/read_station.sv", "rtl/request_port.sv", "rtl/secded_decode.sv", "rtl/secded_encode.sv",
              "rtl/sram_2048x39.sv", "rtl/sram_256x256.sv", "rtl/sram_256x34.sv", "rtl/table_stage.sv",
              "rtl/update_unit.sv", "tb/fib_lookup_tb.sv"],
    "inc": [],
    "data": ["tb/data"],
    "instance": "dut.u_dst_hi",
    "plusargs": ["+test=workload", "+test=full_rate", "+test=registers", "+test=race", "+test=rows",
                 "+test=ecc", "+test=reset_traffic", "+test=reset_handshake", "+test=cases"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fib.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/Makefile", "sdc": ["constraints/trie_segment.sdc", "constraints/trie_segment_scan.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

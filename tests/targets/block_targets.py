# Block outline and partition gaps

import sys

sys.path.insert(0, "flow/fib_lookup")
import check_block

design = check_block.Block(sys.argv[1])
partitions = [inst for inst in design.block.getInsts() if inst.getMaster().getName() == "trie_segment"]
print(f"block_targets: {sys.argv[1]}, {len(partitions)} trie_segment instances", flush=True)

# Run the floorplan checks that hold the block targets
limits = {
    "aspect ratio": f"{check_block.ASPECT}:1 +/- {check_block.ASPECT_TOLERANCE}",
    "partition gaps": f"at most {check_block.MAX_GAP_UM} um",
}
checks = {"aspect ratio": check_block.check_aspect, "partition gaps": check_block.check_gaps}
for title, check in checks.items():
    print(f"block_targets: {title}, {limits[title]}", flush=True)
    errors = check(design)
    for error in errors:
        print(f"  FAIL {error}")
    print(f"  {'FAIL' if errors else 'PASS'} {title}", flush=True)

print("block_targets: done", flush=True)

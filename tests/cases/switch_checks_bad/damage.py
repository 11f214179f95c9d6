#!/usr/bin/env python3
"""Raises the data hold limit of three flops in the top's SDF to 3 ns."""

import re
import sys

# every change of D within 3 ns after the clock edge violates
HOLD_NS = 3.0
TARGETS = {
    "ordinary": "u_pkt_rx.write_data[6]$",
    "second stage": "u_pkt_rx.u_fifo.g_pointer_sync[0].u_write_pointer.stage[1]$",
    "first stage": "u_pkt_rx.u_fifo.g_pointer_sync[0].u_write_pointer.stage[0]$",
}
HOLD = re.compile(r"\(HOLD \((posedge|negedge) D\) \(posedge CLK\) \([^()]*\)\)")


def main():
    sdf, out = sys.argv[1], sys.argv[2]
    cells = open(sdf).read().split("\n (CELL\n")
    found = {}
    for index, cell in enumerate(cells):
        match = re.search(r"\(INSTANCE (\S+)\)", cell)
        if not match:
            continue
        instance = match.group(1).replace("\\", "")
        for kind, prefix in TARGETS.items():
            if instance.startswith(prefix) and "_lockup" not in instance:
                cells[index], count = HOLD.subn(
                    lambda edge: f"(HOLD ({edge.group(1)} D) (posedge CLK) ({HOLD_NS}::{HOLD_NS}))", cell)
                if count != 2:
                    sys.exit(f"{instance}: {count} data hold checks in {sdf}, 2 expected")
                found[kind] = instance
    missing = [kind for kind in TARGETS if kind not in found]
    if missing:
        sys.exit(f"no {', '.join(missing)} flop in {sdf}")
    open(out, "w").write("\n (CELL\n".join(cells))
    for kind, instance in found.items():
        print(f"{kind}: {instance}")


if __name__ == "__main__":
    main()

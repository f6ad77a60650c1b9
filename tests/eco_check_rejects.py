#!/usr/bin/env python3
"""The ECO check must pass a clean small layout pair and reject each planted fault."""
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "flow", "scripts", "eco_check.py")


def layout(cells, nets):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", f"COMPONENTS {len(cells)} ;"]
    for name, master, x in cells:
        lines.append(f"    - {name} {master} + PLACED ( {x} 0 ) N ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins, routing in nets:
        text = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        lines.append(f"    - {name} {text} + USE SIGNAL")
        lines.append(f"      + ROUTED Metal2 {routing} ;" if routing else "      ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def base():
    cells = []
    nets = []
    for bit in range(8):
        flop = f"u_core/u_result/res_data\\[{bit}\\]$_DFF_PN0_"
        delay = f"u_core/u_result/hold{bit}"
        cells += [(flop, "sg13g2_sdfrbpq_1", bit * 100), (delay, "sg13g2_dlygate4sd3_1", bit * 100 + 50)]
        nets.append((f"u_core/res_data\\[{bit}\\]", [(flop, "Q"), (delay, "A")], f"( {bit} 0 ) ( {bit} 10 )"))
        nets.append((f"net_pad{bit}", [(delay, "X"), (f"u_pad_res_data_{bit}", "c2p")], f"( {bit} 10 ) ( {bit} 20 )"))
    cells += [("g1", "sg13g2_nand2_1", 900), ("g2", "sg13g2_inv_1", 910), ("g4", "sg13g2_inv_1", 920)]
    nets.append(("n1", [("g1", "Y"), ("g2", "A")], "( 900 0 ) ( 910 0 )"))
    nets.append(("n2", [("g1", "Y"), ("g4", "A")], "( 900 5 ) ( 920 5 )"))
    nets.append(("n9", [("g2", "Y")], "( 910 0 ) ( 912 0 )"))
    return cells, nets


def eco(cells, nets):
    cells = [cell for cell in cells if cell[0] != "g2"] + [("eco_g3", "sg13g2_inv_1", 930)]
    nets = [net for net in nets if net[0] not in ("n1", "n9")]
    nets.append(("n1", [("g1", "Y"), ("eco_g3", "A")], "( 900 0 ) ( 930 0 )"))
    return cells, nets


def run(folder, release, changed, listed, removed, log, removed_nets):
    with open(f"{folder}/release.def", "w") as handle:
        handle.write(layout(*release))
    with open(f"{folder}/eco.def", "w") as handle:
        handle.write(layout(*changed))
    os.makedirs(f"{folder}/flow", exist_ok=True)
    with open(f"{folder}/flow/eco_nets.txt", "w") as handle:
        handle.write("".join(f"{name}\n" for name in listed))
    with open(f"{folder}/flow/eco_removed_cells.txt", "w") as handle:
        handle.write("".join(f"{name} sg13g2_inv_1\n" for name in removed))
    open(f"{folder}/flow/eco_leaf_buffers.txt", "w").close()
    open(f"{folder}/flow/eco_patched_nets.txt", "w").close()
    with open(f"{folder}/flow/eco_removed_nets.txt", "w") as handle:
        handle.write("".join(f"{name}\n" for name in removed_nets))
    with open(f"{folder}/eco.log", "w") as handle:
        handle.write(log)
    result = subprocess.run([sys.executable, CHECK, "--release-def", f"{folder}/release.def",
                             "--eco-def", f"{folder}/eco.def", "--flow", f"{folder}/flow",
                             "--log", f"{folder}/eco.log"], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


good_log = "eco_crc: final check done at 12 min 30 s\n"
release = base()
changed = eco(*release)
cases = [
    ("clean", release, changed, ["n1"], ["g2"], good_log, 0, "eco_check: pass"),
]

# a net rerouted although its pins stayed
cells, nets = eco(*release)
nets = [(name, pins, "( 900 5 ) ( 925 5 )" if name == "n2" else routing) for name, pins, routing in nets]
cases.append(("unlisted reroute", release, (cells, nets), ["n1"], ["g2"], good_log, 1, "rerouted without a pin change"))

# a listed net whose pins did not change
cases.append(("listed, pins kept", release, changed, ["n1", "n2"], ["g2"], good_log, 1, "kept their pins"))

# a cell gone that the ECO did not list
cases.append(("unlisted removal", release, changed, ["n1"], [], good_log, 1, "cells gone but not listed"))

# a result data net routed again
cells, nets = eco(*release)
nets = [(name, pins, "( 3 10 ) ( 4 20 )" if name == "net_pad3" else routing) for name, pins, routing in nets]
cases.append(("result data net", release, (cells, nets), ["n1", "net_pad3"], ["g2"], good_log, 1,
              "result data nets touched"))

# a net gone that the ECO did not list
cases.append(("unlisted net removal", release, changed, ["n1"], ["g2"], good_log, 1, "nets gone but not listed", ()))

# over the time limit, and no time at all
cases.append(("slow", release, changed, ["n1"], ["g2"], "eco_crc: final check done at 31 min 0 s\n", 1, "the limit is 30"))
cases.append(("no time", release, changed, ["n1"], ["g2"], "", 1, "0 lines with the ECO's final time"))

failed = 0
with tempfile.TemporaryDirectory() as folder:
    for name, release_case, eco_case, listed, removed, log, status, words, *gone in cases:
        code, output = run(folder, release_case, eco_case, listed, removed, log, gone[0] if gone else ("n9",))
        ok = code == status and words in output
        failed += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {name}: exit {code}, expected {status} with '{words}'")
        if not ok:
            print(output)
print("eco check rejects: " + ("FAIL" if failed else "pass"))
sys.exit(1 if failed else 0)

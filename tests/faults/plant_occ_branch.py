#!/usr/bin/env python3
# ===========================================================================
# plant_occ_branch.py   Gated dmd tree branch for the OCC simulation
# ===========================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
import netlist_cells  # noqa: E402
import plant  # noqa: E402


# The flop that the OCC simulation watches in the dmd tree gets its clock
# through an AND2 with the QN of the OCC's double_sampled register. Every
# capture programmed for two pulses then reaches the root in full and the
# flop not at all.
def occ_branch_gated(text, netlist):
    roots = netlist_cells.occ_roots(netlist)
    flop = netlist_cells.occ_flops(netlist, roots)["dmd"]
    sampled = [name for cell, name, _ in netlist.instances
               if name.startswith("u_occ_dmd.double_sampled") and cell.startswith("DFF")]
    if len(sampled) != 1:
        plant.fail(f"{len(sampled)} double_sampled registers in u_occ_dmd")
    start, end, _ = plant.instance_span(text, sampled[0])
    inverse = plant.pin_text(text[start:end], "QN").group(1)

    start, end, _ = plant.instance_span(text, flop)
    clock = plant.pin_text(text[start:end], "CLK").group(1)
    text = plant.connect(text, flop, "CLK", "occ_branch_clock")
    start, _, _ = plant.instance_span(text, flop)
    # Escaped names end at white space, so each connection keeps a space.
    gate = (f"  wire occ_branch_clock;\n  AND2x2_ASAP7_75t_R occ_branch_gate (.A({clock} ), .B({inverse} ),"
            f" .Y(occ_branch_clock));\n")
    return text[:start] + gate + text[start:], f"{flop} CLK gated by {sampled[0]} QN {inverse}"


def main():
    if len(sys.argv) != 3:
        plant.fail("usage: plant_occ_branch.py NETLIST OUT.v")
    source, output = sys.argv[1:]
    netlist = netlist_cells.Netlist(source)
    text, detail = occ_branch_gated(open(source).read(), netlist)
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write(text)
    print(f"occ_branch_gated: {detail}, written to {output}")


if __name__ == "__main__":
    main()

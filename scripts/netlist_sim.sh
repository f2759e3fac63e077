# ===========================================================================
# netlist_sim.sh   Shared start of the netlist simulations
# ===========================================================================

# Sourced by occ_sim.sh, scan_shift_sim.sh and xprop_sim.sh, which set
# sim_name and sim_verdict first. It takes the netlist or database from the
# first argument, sets project, work and netlist, defines fail, and writes
# the models of the netlist's cells to $work/cells.v.

set -u
netlist=${1:?usage: scripts/$sim_name.sh NETLIST}
project=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
design=$(basename "$netlist")
work=$project/build/checks/$sim_name/${design%.*}
mkdir -p "$work"

fail() {
  echo "$sim_name: $1"
  echo "$sim_verdict"
  exit 1
}

# A database is read through its netlist.
if [[ $netlist == *.odb ]]; then
  python3 "$project/scripts/netlist_cells.py" verilog "$netlist" "$work/netlist.v" || fail "no netlist from $netlist"
  netlist=$work/netlist.v
fi
[ -f "$netlist" ] || fail "$netlist not found"

python3 "$project/scripts/netlist_cells.py" models "$netlist" "$work/cells.v" || fail "no cell models"

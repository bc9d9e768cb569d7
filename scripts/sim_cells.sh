#!/usr/bin/env bash
# ============================================================================
# sim_cells.sh : cell models of every threshold for netlist simulation
# ============================================================================
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 STDCELL_MODEL_DIR OUTPUT_DIR" >&2
  exit 2
fi
models="$1"
output="$2"

rvt=( "${models}"/*RVT*.v )
if [ ! -e "${rvt[0]}" ]; then
  echo "sim_cells: no RVT models in ${models}" >&2
  exit 1
fi
mkdir -p "${output}"

# The kit ships models of the RVT cells only. The LVT and SLVT cells have
# the same logic, so their copies rename the modules alone. The primitives
# are guarded by defines and compile once.
#
# Every flop and latch output gets a delay of one time step (10 ps). The
# clock trees are buffers of zero delay, and without it a flop on a deeper
# branch would take the new value of its neighbour on the same edge.
for vt in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" \
      -e 's/^\([[:space:]]*buf\) (\(Q\|QN\),/\1 #0.01 (\2,/' \
      "${rvt[@]}" > "${output}/asap7_cells_${vt}.v"
done
printf '%s\n' "${output}"/asap7_cells_{R,L,SL}.v > "${output}/cells.f"

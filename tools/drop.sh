#!/usr/bin/env bash
# tools/drop.sh LEVEL
# Static drop of the top or the slice in two sessions: the power of every
# instance in laypnr (flow/LEVEL/ir_power.tcl), then the grid in OpenROAD's
# solver (flow/LEVEL/ir.tcl) with those powers alone. OpenROAD's solver adds
# its own power to any power that is set while Liberty is loaded, so its
# session reads none. Both sessions take the caller's environment.
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit "flow/$level/ir_power.tcl"
openroad -exit -no_init "flow/$level/ir.tcl"

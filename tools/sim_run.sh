#!/bin/bash
# Simulator command line
set -euo pipefail

: "${SIM_TOP:?}" "${SIM_FILES:?}"

command -v poppy > /dev/null || { echo "The simulator (poppy) is not installed"; exit 127; }

# Four-state run from unknown registers. Gate netlists run on the cells' functions without their timing.
options=(--top "$SIM_TOP" --threads "${SIM_THREADS:-2}" --seed "${SIM_SEED:-1}")
if [ "${SIM_GATES:-0}" = 1 ]; then
    options+=(-nospecify)
fi

# Compile and run at once; plusargs follow as arguments
exec poppy sim -f "$SIM_FILES" "${options[@]}" "$@"

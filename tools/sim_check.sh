#!/usr/bin/env bash
# Simulation for the check scripts
# Usage: sim_check.sh FILE_LIST TOP SEED
# Timing paths and checks are off, so gate netlists run on the kit's cell
# models from an unknown state.
set -euo pipefail
exec poppy sim -nospecify --threads "${THREADS:-1}" --build-threads "${THREADS:-1}" \
    -f "$1" --top "$2" --seed "$3"

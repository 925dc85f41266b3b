#!/bin/sh
# Four-state bench run and a run from a random start state, in the simulator
set -e
cd "$(dirname "$0")/.."
make -f tools/sim.mk sim-fourstate sim-random-start "$@"

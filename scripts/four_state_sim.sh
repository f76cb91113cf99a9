#!/usr/bin/env bash
# Four-state simulation of the top from reset: no control output may be X or Z once reset has
# acted. Arguments are bench defines, e.g. NO_SHARED_Q_RESET, which must make it fail.
exec "$(dirname "$0")/top_sim.sh" four_state "$@"

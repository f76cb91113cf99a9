#!/usr/bin/env bash
# Simulates the top from reset and checks that every lane's divided clocks rise together.
# Arguments are bench defines, e.g. SHORT_CLEAR_PIPELINE, which must make the check fail.
exec "$(dirname "$0")/top_sim.sh" clock_alignment "$@"

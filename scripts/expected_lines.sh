#!/bin/sh
# ============================================================================
# expected_lines.sh
# Lines that a bad input must give, marked as its expected outcome
# ============================================================================
# Arguments are grep's: options, the pattern and the log of a run on a bad
# input. The matching lines are printed, each marked as the outcome the bad
# input must have, so that a FAIL or ERROR it quotes is not read as a
# failure of the flow. Fails when no line matches.
lines=$(grep "$@") || { echo "missing on the bad input: no line of grep $*"; exit 1; }
printf '%s\n' "$lines" | sed 's/^/expected of the bad input: /'

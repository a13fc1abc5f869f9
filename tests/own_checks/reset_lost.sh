#!/bin/bash
# Four-state fault: the skid queue's beat counter flops lose their reset (RESET_B tied high)
set -euo pipefail
source=$1
target=$2

sed -E '/^\s*sg13g2_\w+ \\u_ingest\.beats\[[01]\]\$_DFF_PN0_ /,/\);/ s/\.RESET_B\([^)]*\)/.RESET_B(1'"'"'b1)/' "$source" > "$target"
edits=$(diff "$source" "$target" | grep -c "^> .*RESET_B(1'b1)" || true)
if [ "$edits" -ne 2 ]; then
    echo "reset_lost: $edits reset pins tied instead of 2"
    exit 1
fi
echo "reset_lost: RESET_B of u_ingest.beats[0] and [1] tied to 1'b1"

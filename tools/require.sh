#!/usr/bin/env bash
# Fails with the names of the machine's tools that the build needs and cannot find
missing=()
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator; do
    command -v "$tool" > /dev/null || missing+=("$tool")
done
for folder in "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2" "${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2"; do
    [ -d "$folder" ] || missing+=("$folder")
done
if [ ${#missing[@]} -gt 0 ]; then
    echo "missing on this machine: ${missing[*]}" >&2
    exit 1
fi

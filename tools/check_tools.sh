#!/usr/bin/env bash
# The synthesis, layout, simulation and equivalence tools must be on PATH.
set -u
missing=0
for tool in gatesyn laypnr poppy eqcheck; do
    if ! command -v "$tool" >/dev/null; then
        echo "tools: $tool is not installed" >&2
        missing=1
    fi
done
exit $missing

#!/usr/bin/env bash
# Fails when a tool that the flow or the checks call is missing from PATH.
set -euo pipefail
status=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad sta verilator yosys klayout; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool: $tool"
        status=1
    fi
done
exit $status

#!/usr/bin/env bash
# Fails when a tool that the flow calls is not installed.
status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad klayout yosys yosys-abc sby; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status

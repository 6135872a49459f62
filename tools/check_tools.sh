#!/usr/bin/env bash
# The installed tools that the flow and the sign-off need
missing=0
for tool in make python3 verilator openroad klayout signoff gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit "$missing"

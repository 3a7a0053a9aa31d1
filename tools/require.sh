#!/usr/bin/env bash
status=0
for tool in signoff openroad sta yosys sby yices-smt2 verilator gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status

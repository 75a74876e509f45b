#!/bin/bash
# the machine's EDA tools that the flow and its checks call
for tool in signoff gatesyn laypnr poppy eqcheck openroad yosys verilator klayout; do
  command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done

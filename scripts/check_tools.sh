#!/bin/bash
# Stops before any work when a tool that the build or the checks call is missing, and names it.
# The argument layout adds what only the checks on the final layout call.
tools=(yosys openroad sta klayout iverilog vvp verilator signoff python3 sha256sum timeout)
if [ "${1:-}" = layout ]; then
  tools+=(ngspice)
fi
missing=()
for tool in "${tools[@]}"; do
  command -v "$tool" >/dev/null || missing+=("the command $tool")
done
for module in pytest; do
  python3 -c "import $module" 2>/dev/null || missing+=("the Python module $module (python3 -m pip install $module)")
done
for variable in PDK_ROOT FLOW_HOME; do
  [ -n "${!variable:-}" ] || missing+=("the variable $variable")
done
if ((${#missing[@]})); then
  printf 'missing: %s\n' "${missing[@]}" >&2
  exit 1
fi

#!/bin/bash
# Stops before any work when a tool that the build or the checks call is missing, and names it.
missing=()
for tool in yosys openroad sta klayout iverilog vvp verilator signoff python3 sha256sum timeout; do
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

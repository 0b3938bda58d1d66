#!/usr/bin/env bash
# Installs what the checks need from Debian and stops on any tool that this machine lacks.
set -euo pipefail

debian_packages="make coreutils tcl patch"
missing=""
for package in $debian_packages; do
    if ! dpkg -s "$package" > /dev/null 2>&1; then
        missing="$missing $package"
    fi
done
if [ -n "$missing" ]; then
    apt-get update
    apt-get install -y $missing
fi

# EDA tools come with the machine, not from a registry.
status=0
for tool in python3 verilator iverilog yosys sby yices-smt2 openroad klayout signoff; do
    if ! command -v "$tool" > /dev/null; then
        echo "setup: $tool is not installed" >&2
        status=1
    fi
done
for variable in FLOW_HOME PDK_ROOT; do
    if [ -z "${!variable:-}" ]; then
        echo "setup: $variable is not set" >&2
        status=1
    fi
done
exit $status

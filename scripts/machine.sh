#!/bin/sh
# The machine and the pinned thread counts of a build, for its record: processor model, cores, memory.
# Usage: scripts/machine.sh FRONT_THREADS BACKEND_THREADS VIEW_THREADS SIGNOFF_CORES
set -eu
model=$(lscpu | sed -n 's/^Model name: *//p')
family=$(lscpu | sed -n 's/^CPU family: *//p')
cpu_model=$(lscpu | sed -n 's/^Model: *//p')
stepping=$(lscpu | sed -n 's/^Stepping: *//p')
hypervisor=$(lscpu | sed -n 's/^Hypervisor vendor: *//p')
memory=$(awk '/^MemTotal/ {printf "%.1f GiB", $2 / 1048576}' /proc/meminfo)
test -n "$model" || { echo "machine: no processor model from lscpu" >&2; exit 1; }
echo "machine: processor $model (family $family, model $cpu_model, stepping $stepping${hypervisor:+, under $hypervisor})"
echo "machine: cores $(nproc), memory $memory"
echo "machine: threads synthesis to placement $1, tree, routing and finishing $2, views $3, sign-off cores $4"
echo "machine: tools OpenROAD $(openroad -version 2>/dev/null | head -1 | tr -d " "), $(yosys -V 2>/dev/null | cut -d' ' -f1-2), signoff $(signoff --version 2>/dev/null | awk '{print $2}')"

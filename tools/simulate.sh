#!/bin/bash
set -euo pipefail

top=$1
list=$2
shift 2

# The kit's cell models have zero delays and zero limits, so their specify
# blocks are left out.
exec poppy sim --top "$top" -f "$list" --seed 1 --threads 2 --build-threads 2 -nospecify "$@"

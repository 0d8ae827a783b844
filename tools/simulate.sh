#!/bin/bash
# Usage: tools/simulate.sh TOP FILE_LIST [PLUSARG ...], from the project root.
set -euo pipefail
top=$1
list=$2
shift 2
mkdir -p build/sim/cache
exec poppy sim -f "$list" --top "$top" --threads 4 --cache build/sim/cache +notimingchecks "$@"

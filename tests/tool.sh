#!/bin/bash
# Prints a command as the make include defines it: tests/tool.sh VARIABLE [NAME=VALUE ...]
set -euo pipefail
cd "$(dirname "$0")/.."
variable=$1
shift
make --no-print-directory -s -f tools/tools.mk -f - value "$@" <<< "value: ; @echo \$($variable)"

#!/usr/bin/env bash
# Usage: eco/errors_clear/apply.sh DEST
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
dest=$1

rm -rf "$dest/rtl"
mkdir -p "$dest"
cp -r rtl "$dest/rtl"
patch --quiet --forward --no-backup-if-mismatch -p1 -d "$dest" < "$here/rtl.patch"

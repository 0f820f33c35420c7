#!/usr/bin/env bash
# Usage: eco/errors_clear/apply.sh DEST
# Copies the sources of release 1.1 (rtl/, tb/, model/ and design.json)
# to DEST, applies the release 1.2 patches of this folder to the copy, and points the
# copy of design.json at the patched files. The project's own files stay as they are.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
dest=$1

rm -rf "$dest/rtl" "$dest/tb" "$dest/model" "$dest/tests" "$dest/design.json"
mkdir -p "$dest/tests"
cp -r rtl tb model "$dest/"
cp design.json "$dest/design.json"
for patch in rtl bench model; do
  if [ -f "$here/$patch.patch" ]; then
    patch --quiet --forward --no-backup-if-mismatch -p1 -d "$dest" < "$here/$patch.patch"
  fi
done

# design.json: the RTL, the bench and the model come from the copy; the bench's data
# and the specification stay where they are.
python3 - "$dest" <<'PY'
import json, sys
dest = sys.argv[1].rstrip("/")
path = f"{dest}/design.json"
design = json.load(open(path))
moved = lambda name: f"{dest}/{name}" if name.split("/")[0] in ("rtl", "tb", "model") else name
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
PY

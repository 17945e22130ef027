#!/usr/bin/env bash
# Patched copy of the sources for a metal-only ECO
# Usage: eco_source.sh DEST all|tests
# all applies every patch of eco/ (the ECO's RTL and tests), tests only the test patches (eco/test_*.patch), which
# gives the base RTL with the ECO's tests. DEST/design.json keeps paths inside the copy, for the scripts copied
# with it; DEST/../NAME.design.json gives the same files from the project's root, for sign-off.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
dest=${1:?destination folder}
kind=${2:?all or tests}

# Copy the sources
rm -rf "$dest"
mkdir -p "$dest"
cp -r rtl tb model scripts tests design.json "$dest/"

# Apply the patches in name order
case $kind in
  all) patches=(eco/*.patch) ;;
  tests) patches=(eco/test_*.patch) ;;
  *) echo "eco_source: unknown kind $kind"; exit 1 ;;
esac
for patch in "${patches[@]}"; do
  [ -f "$patch" ] || continue
  if ! patch -p1 -s -N -d "$dest" < "$patch"; then
    echo "eco_source: FAIL, $patch does not apply"
    exit 1
  fi
  echo "eco_source: applied $patch"
done

# Point sign-off's copy of design.json at the patched files
python3 - "$dest" <<'EOF'
import json
import os
import sys

dest = sys.argv[1]
design = json.load(open(os.path.join(dest, "design.json")))


def moved(path):
    return os.path.join(dest, path) if os.path.exists(os.path.join(dest, path)) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
out = os.path.join(os.path.dirname(dest.rstrip("/")), os.path.basename(dest.rstrip("/")) + ".design.json")
with open(out, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"eco_source: wrote {out}")
EOF

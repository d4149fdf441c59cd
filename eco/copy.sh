#!/bin/bash
# Copies the checkout's tracked files to a folder and applies the ECO patches there: copy.sh ROOT DEST PATCH...
set -euo pipefail

root=$1
dest=$2
shift 2

rm -rf "$dest"
mkdir -p "$dest"
git -C "$root" ls-files -z | (cd "$root" && xargs -0 cp --parents -t "$dest")
# A build folder of its own, so that the copy's make rules never write into the checkout's.
mkdir -p "$dest/build"

for patch in "$@"; do
  patch -d "$dest" -p1 --quiet --no-backup-if-mismatch < "$patch" || { echo "copy.sh: $patch does not apply"; exit 1; }
done

# Sign-off reads paths from the project's root, so the copy's design file names the copied sources.
prefix=$(realpath -s --relative-to="$root" "$dest")
python3 - "$dest/design.json" "$prefix" <<'PY'
import json, sys
path, prefix = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{prefix}/{design['model']}"
json.dump(design, open(path.replace("design.json", "design_eco.json"), "w"), indent=2)
PY

#!/usr/bin/env bash
# ------------------------------------------------------------------
# apply_patch.sh    Patched copy of a source folder
# ------------------------------------------------------------------
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: apply_patch.sh PATCH SOURCE_FOLDER OUT_FOLDER" >&2
    exit 2
fi
patch_file=$1
source_folder=$2
out_folder=$3

[ -f "$patch_file" ] || { echo "apply_patch: FAIL no patch $patch_file"; exit 1; }
[ -d "$source_folder" ] || { echo "apply_patch: FAIL no folder $source_folder"; exit 1; }
command -v patch > /dev/null || { echo "apply_patch: FAIL patch is not installed"; exit 1; }

rm -rf "$out_folder"
mkdir -p "$out_folder"
cp -r "$source_folder" "$out_folder/"

# A hunk that lands at an offset or with fuzz means the frozen sources
# have moved under the patch, so it fails like a rejected hunk.
log=$(patch -p1 -d "$out_folder" --batch --forward --fuzz=0 --no-backup-if-mismatch \
          --reject-file=- < "$patch_file" 2>&1) || {
    echo "$log"
    echo "apply_patch: FAIL $patch_file does not apply to $source_folder"
    exit 1
}
echo "$log"
if grep -Eq 'offset|fuzz|FAILED|hunk ignored' <<< "$log"; then
    echo "apply_patch: FAIL $patch_file applies to $source_folder only with offsets"
    exit 1
fi
echo "apply_patch: $patch_file applied to $out_folder"

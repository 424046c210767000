#!/bin/bash
# Apply the threshold rule patch to a copy of the repository
set -euo pipefail
cd "$(dirname "$0")/.."

target=${1:?usage: eco/apply.sh FOLDER, for example build/eco/src}
patch_file=$PWD/eco/rule_threshold.patch

# Refuse a folder that holds files, so that no copy is patched twice
if [ -e "$target" ] && [ -n "$(ls -A "$target")" ]; then
  echo "eco apply: FAIL ($target is not empty)"
  exit 1
fi
mkdir -p "$target"
target=$(cd "$target" && pwd -P)

# Copy the tracked and new files of the working tree, without build outputs
echo "eco apply: copying the working tree to $target"
git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf - | tar -xf - -C "$target"
echo "eco apply: $(find "$target" -type f | wc -l) files copied"

# Check every hunk before any file is changed
# The ceiling keeps git from taking a repository above the copy for its own.
export GIT_CEILING_DIRECTORIES=$(dirname "$target")
echo "eco apply: checking $(basename "$patch_file")"
if ! git -C "$target" apply --check "$patch_file"; then
  echo "eco apply: FAIL (the patch does not apply cleanly to this working tree)"
  exit 1
fi

# Apply and list what changed
git -C "$target" apply --verbose "$patch_file"
git -C "$target" apply --stat "$patch_file"
echo "eco apply: PASS ($target holds the ECO revision)"

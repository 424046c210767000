#!/bin/bash
# Apply the ECO patches to a copy of the repository
set -euo pipefail
cd "$(dirname "$0")/.."

target=${1:?usage: eco/apply.sh FOLDER, for example build/eco/src}

# The series in its order: the threshold rule, then the revision field in ID on top of it
patches=("$PWD/eco/rule_threshold.patch" "$PWD/eco/revision_field.patch")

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

# Check every hunk of the series on a scratch copy of the files it touches, before any file of the
# copy is changed
# The later patches touch files that the earlier ones change, so each is checked on the result of
# those before it. The ceiling keeps git from taking a repository above a folder for its own.
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
export GIT_CEILING_DIRECTORIES=$(dirname "$target"):$(dirname "$scratch")
sed -n 's|^diff --git a/\([^ ]*\) b/.*|\1|p' "${patches[@]}" | sort -u | while read -r file; do
  if [ -f "$target/$file" ]; then
    mkdir -p "$scratch/$(dirname "$file")"
    cp "$target/$file" "$scratch/$file"
  fi
done
for patch_file in "${patches[@]}"; do
  echo "eco apply: checking $(basename "$patch_file")"
  if ! git -C "$scratch" apply --check "$patch_file" || ! git -C "$scratch" apply "$patch_file"; then
    echo "eco apply: FAIL ($(basename "$patch_file") does not apply cleanly to this working tree)"
    exit 1
  fi
done

# Apply the series and list what changed
for patch_file in "${patches[@]}"; do
  echo "eco apply: applying $(basename "$patch_file")"
  git -C "$target" apply --verbose "$patch_file"
  git -C "$target" apply --stat "$patch_file"
done
echo "eco apply: PASS ($target holds the ECO revision)"

#!/bin/sh
# Run-time copy of the ASAP7 platform without the withdrawn 256x128 macro.
# Usage: strip_platform.sh SOURCE_PLATFORM TARGET_PLATFORM
set -eu

source_dir=${1:?source platform folder}
target_dir=${2:?target platform folder}
withdrawn=fakeram_256x128

if [ ! -f "$source_dir/config.mk" ]; then
    echo "strip_platform: $source_dir is no platform folder" >&2
    exit 1
fi

# Build beside the target and move into place at the end, so that an
# interrupted run never leaves a half-stripped copy behind.
staging="$target_dir.partial"
rm -rf "$staging"
mkdir -p "$(dirname "$target_dir")"
cp -R "$source_dir" "$staging"
chmod -R u+w "$staging"

# Views of the withdrawn macro
find "$staging" -name "*$withdrawn*" -print -exec rm -rf {} +

# Any name left in a text file or a packed Liberty file is an error
leftover=$(grep -rIl "$withdrawn" "$staging" || true)
for packed in $(find "$staging" -name "*.gz"); do
    if gzip -dc "$packed" | grep -q "$withdrawn"; then
        leftover="$leftover $packed"
    fi
done
if [ -n "$(echo $leftover)" ]; then
    echo "strip_platform: $withdrawn is still named in:$leftover" >&2
    exit 1
fi

# The macros that remain, for the record
ls "$staging/lef" | sed -n 's/^\(fakeram.*\)\.lef$/\1/p' > "$staging/MACROS"

rm -rf "$target_dir"
mv "$staging" "$target_dir"
echo "strip_platform: $target_dir holds $(wc -l < "$target_dir/MACROS") macros, none named $withdrawn"

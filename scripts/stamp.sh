#!/bin/sh
# Usage: stamp.sh STAMP FILE...
# Rewrites STAMP only when the content hash of the files changes, so make reruns a
# stage after a real edit and not after a fresh checkout that only moved dates.
set -eu
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
    if [ ! -e "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done
sha256sum "$@" | sed 's|  .*/|  |' | sha256sum > "$stamp.new"
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi

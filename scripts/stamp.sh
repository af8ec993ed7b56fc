#!/bin/sh
# Content stamp of a stage's inputs

# Usage: stamp.sh STAMP [NAME=VALUE ...] FILE ...
# Rewrite STAMP only when the hash of the inputs' content changes, so that make redoes a stage after a
# real change and not after a mere touch.
set -e
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(for input in "$@"; do
    case $input in
        *=*) echo "$input" ;;
        *) if [ -f "$input" ]; then sha256sum "$input"; else echo "missing $input"; fi ;;
    esac
done | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    echo "$new" > "$stamp"
    echo "stamp: $(basename "$stamp") inputs changed"
fi

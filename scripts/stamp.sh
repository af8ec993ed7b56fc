#!/bin/sh
# Content stamp of a stage

# Usage: stamp.sh STAMP OUTPUT [NAME=VALUE ...] FILE ...   refresh the stamp before the stage
#        stamp.sh --made STAMP OUTPUT                        record that the stage's recipe made OUTPUT
# The stamp is rewritten, so that make redoes the stage, when the hash of the inputs' content changes, and
# also when OUTPUT is not the file that the stage's own recipe recorded for these inputs (a stage copied or
# kept from elsewhere). Paths are hashed relative to the project, so that every checkout stamps alike.
set -e
if [ "$1" = "--made" ]; then
    echo "$(cat "$2") $(sha256sum < "$3" | cut -d' ' -f1)" > "$2.made"
    exit 0
fi
stamp=$1
output=$2
shift 2
mkdir -p "$(dirname "$stamp")"
new=$(for input in "$@"; do
    case $input in
        *=*) echo "$input" ;;
        *) name=${input#"$PWD"/}
           if [ -f "$input" ]; then echo "$(sha256sum < "$input" | cut -d' ' -f1) $name"; else echo "missing $name"; fi ;;
    esac
done | sha256sum | cut -d' ' -f1)
made=""
if [ -f "$stamp.made" ] && [ -f "$output" ]; then
    made=$(cat "$stamp.made")
fi
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    echo "$new" > "$stamp"
    echo "stamp: $(basename "$stamp") inputs changed"
elif [ -f "$output" ] && [ "$made" != "$new $(sha256sum < "$output" | cut -d' ' -f1)" ]; then
    touch "$stamp"
    echo "stamp: $(basename "$stamp") output was not made by its recipe from these inputs"
fi

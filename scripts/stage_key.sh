#!/bin/bash
# ==============================================================================
# stage_key.sh : content key of one build stage
# ==============================================================================

# stage_key.sh KEY_FILE TEXT [INPUT...] prints the key and keeps it in KEY_FILE
set -eo pipefail

key_file=$1
text=$2
shift 2

# Digest of the text and of each input's name and content. A missing input
# leaves its line out, which changes the key too, and the stage itself then
# fails on the file.
key=$({ printf '%s\n' "$text"; [ $# -eq 0 ] || sha256sum -- "$@" 2> /dev/null || true; } | sha256sum)
key=${key%% *}

# The file is rewritten only on a change, because make compares its date
# with the stage's result. It is renamed into place so that an interrupted
# make leaves either the old key or the new one, from a file of this process
# alone, because two makes started together both take every key.
if [ "$(cat "$key_file" 2> /dev/null)" != "$key" ]; then
    mkdir -p "$(dirname "$key_file")"
    echo "$key" > "$key_file.partial.$$"
    mv -f "$key_file.partial.$$" "$key_file"
fi
echo "$key"

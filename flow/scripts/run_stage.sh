#!/usr/bin/env bash
# ==============================================================================
# run_stage.sh : Rerun a flow stage when its inputs change
# ==============================================================================
# Usage: run_stage.sh STAMP INPUT... -- COMMAND...
# The stamp holds a hash of the inputs' names and contents, so a stage runs
# again when a file's content changes and never for its date alone.
set -euo pipefail

stamp=$1
shift
inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ "$#" -eq 0 ]; then
    echo "run_stage.sh: no command after --" >&2
    exit 2
fi
shift

hash=$(for input in "${inputs[@]}"; do
           echo "== $input"
           cat "$input"
       done | sha256sum | cut -c1-16)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$(basename "$stamp" .stamp): inputs unchanged, kept"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$hash" > "$stamp"

#!/usr/bin/env bash
# Runs one flow stage unless the hash of its inputs equals the one recorded at its last good run.
# Usage: stage.sh STAMP OUTPUT INPUT... -- COMMAND...
set -euo pipefail

stamp=$1
output=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# The command line is hashed too, so a changed setting reruns the stage. The checkout's own path is
# left out of the hash (as .), so that a build folder kept from an earlier checkout at another path
# is reused.
root=$PWD
command_line="$*"
hash=$(
  {
    printf '%s\n' "${command_line//$root/.}"
    for file in "${inputs[@]}"; do
      printf '%s ' "${file//$root/.}"
      if [ -f "$file" ]; then sha256sum <"$file"; else echo missing; fi
    done
  } | sha256sum | cut -d ' ' -f 1
)

name=$(basename "$stamp" .hash)
if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$name: inputs unchanged, kept $output"
  exit 0
fi

rm -f "$stamp"
start=$SECONDS
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$hash" >"$stamp"
echo "$name: done in $((SECONDS - start)) s"

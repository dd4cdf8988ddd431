#!/usr/bin/env bash
# Stage runner keyed on content
#
# stage.sh STAMP OUTPUT -- INPUT... -- COMMAND...
# The command runs when OUTPUT is missing or when the hash of the inputs' content and of the
# command line differs from the one kept in STAMP. A missing input fails the stage.
set -euo pipefail

stamp=$1
output=$2
shift 2
[[ $1 == -- ]] || { echo "stage.sh: expected -- after the output" >&2; exit 2; }
shift

inputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  inputs+=("$1")
  shift
done
[[ $# -gt 1 ]] || { echo "stage.sh: no command for $stamp" >&2; exit 2; }
shift

# hash the inputs and the command
for file in "${inputs[@]}"; do
  [[ -f $file ]] || { echo "stage.sh: missing input $file" >&2; exit 1; }
done
key=$({
  for file in "${inputs[@]}"; do
    printf '%s %s\n' "$(sha256sum < "$file" | cut -c1-64)" "$(basename "$file")"
  done
  printf '%s\n' "$@"
} | sha256sum | cut -c1-64)

name=$(basename "$stamp" .hash)
if [[ -f $stamp && -e $output && $(cat "$stamp") == "$key" ]]; then
  echo "stage $name: inputs unchanged, kept $output"
  exit 0
fi

# run the stage
rm -f "$stamp"
echo "stage $name: running"
start=$(date +%s)
"$@"
[[ -e $output ]] || { echo "stage.sh: $name wrote no $output" >&2; exit 1; }
echo "$key" > "$stamp"
echo "stage $name: done in $(( $(date +%s) - start )) s"

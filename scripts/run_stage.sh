#!/bin/sh
# Usage: run_stage.sh STAMP OUTPUT INPUT... -- COMMAND...
# COMMAND runs unless OUTPUT exists and STAMP holds the digest of the inputs' content and of the command.
set -e
stamp=$1
output=$2
shift 2
digest_inputs() {
  while [ "$1" != "--" ]; do
    if [ -f "$1" ]; then
      sha256sum < "$1"
    else
      echo "missing $1"
    fi
    shift
  done
}
inputs=$(digest_inputs "$@")
while [ "$1" != "--" ]; do shift; done
shift
digest=$(printf '%s\n%s\n' "$inputs" "$*" | sha256sum | cut -c1-64)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "up to date: $output"
  exit 0
fi
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
sh -c "$*"
if [ ! -f "$output" ]; then
  echo "run_stage.sh: $output was not written" >&2
  exit 1
fi
echo "$digest" > "$stamp"

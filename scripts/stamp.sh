#!/bin/sh
# Content stamp of a stage's inputs: stamp.sh STAMP [FILE | NAME=VALUE]...
# The stamp is rewritten only when the hash of the names, values and file contents changes, so that
# make reruns a stage on changed content and never on a date alone. A missing input file is an error.
set -eu
stamp=$1
shift
for item in "$@"; do
  case $item in
    *=*) ;;
    *)
      if [ ! -f "$item" ]; then
        echo "stamp.sh: missing input $item" >&2
        exit 1
      fi ;;
  esac
done
digest=$(
  for item in "$@"; do
    case $item in
      *=*) printf 'value %s\n' "$item" ;;
      *) printf 'file %s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)" ;;
    esac
  done | sha256sum | cut -d' ' -f1
)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi

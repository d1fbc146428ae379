#!/usr/bin/env bash
# Stage input stamp
#
# Writes a digest of the content of a stage's input files and of its
# settings (NAME=value arguments) to a stamp file, and rewrites the stamp
# only when the digest changes. A stage that depends on its stamp is then
# redone when the content of its inputs changes, not their dates, so that a
# new checkout over a kept build folder redoes nothing that is unchanged.
#
# Usage: stamp.sh STAMP INPUT...

set -euo pipefail

stamp=$1
shift
digest=$(
  for input in "$@"; do
    if [[ $input == *=* ]]; then
      printf 'setting %s\n' "$input"
    elif [[ -f $input ]]; then
      printf 'file %s\n' "$input"
      sha256sum <"$input"
    else
      echo "stamp: input $input does not exist" >&2
      exit 1
    fi
  done | sha256sum | cut -d' ' -f1
) || exit 1
if [[ ! -f $stamp || $(cat "$stamp") != "$digest" ]]; then
  echo "$digest" >"$stamp"
  echo "stamp: inputs of $(basename "$stamp" .inputs) changed"
fi

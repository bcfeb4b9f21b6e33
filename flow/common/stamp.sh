#!/usr/bin/env bash
# Content stamps for flow stages. The work tree is laid anew while build/ survives, so file
# dates say nothing about whether a stage's inputs changed; their content does.
#
#   stamp.sh check  STAMP OUTPUT... -- INPUT...
#   stamp.sh record STAMP OUTPUT... -- INPUT...
#
# An input is a file, or =TEXT for a setting given on make's command line. check keeps a stage
# whose stamp matches by touching its outputs, so that the date-based make of the flow skips
# it, and otherwise removes them. record writes the stamp once the stage has been built.
set -euo pipefail

mode=$1
stamp=$2
shift 2
outputs=()
while [[ $# -gt 0 && $1 != -- ]]; do
  outputs+=("$1")
  shift
done
[[ ${1:-} == -- ]] || { echo "stamp.sh: no -- before the inputs" >&2; exit 2; }
shift

digest() {
  local input
  for input in "$@"; do
    if [[ $input == =* ]]; then
      printf 'setting %s\n' "${input#=}"
    elif [[ -f $input ]]; then
      printf 'file %s %s\n' "$(basename "$input")" "$(sha256sum <"$input" | cut -d' ' -f1)"
    else
      printf 'missing %s\n' "$input"
    fi
  done | sha256sum | cut -d' ' -f1
}

stage=$(basename "$stamp" .stamp)
current=$(digest "$@")

case $mode in
  check)
    complete=1
    for output in "${outputs[@]}"; do
      [[ -f $output ]] || complete=0
    done
    if [[ $complete == 1 && -f $stamp && $(cat "$stamp") == "$current" ]]; then
      touch "${outputs[@]}"
      echo "stamp: $stage unchanged, kept"
    else
      rm -f "$stamp" "${outputs[@]}"
      echo "stamp: $stage inputs changed, to be redone"
    fi
    ;;
  record)
    for output in "${outputs[@]}"; do
      [[ -f $output ]] || { echo "stamp: $stage did not write $output" >&2; exit 1; }
    done
    echo "$current" >"$stamp"
    ;;
  *)
    echo "stamp.sh: mode is check or record" >&2
    exit 2
    ;;
esac

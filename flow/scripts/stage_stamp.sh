#!/bin/bash
# Content records of the flow's own stages (flow/Makefile).
#
#   stage_stamp.sh check DIR STAGE INPUT...   exit 0 if DIR/STAGE.key holds the
#                                             key of the inputs as they are now
#   stage_stamp.sh done DIR STAGE INPUT...    write that key
#   stage_stamp.sh clear DIR STAGE...         remove the records of the stages
#
# The key is a SHA-256 over each input's content: a file by its name and
# content, a folder by every file under it (names relative to the folder,
# sorted, Python's byte-code caches left out), a missing input by its name. Dates do not enter it, so a stage
# whose inputs were laid anew with the same content is not run again, and
# one whose inputs changed, or that never finished, is.
set -euo pipefail

key() {
  local input
  for input in "$@"; do
    if [ -d "$input" ]; then
      echo "folder $(basename "$input")"
      (cd "$input" && find . -type f -not -path '*/__pycache__/*' -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum)
    elif [ -f "$input" ]; then
      echo "file $(basename "$input") $(sha256sum < "$input" | cut -d' ' -f1)"
    else
      echo "missing $(basename "$input")"
    fi
  done | sha256sum | cut -d' ' -f1
}

[ $# -ge 3 ] || { echo "usage: $0 check|done|clear DIR STAGE [INPUT...]" >&2; exit 2; }
action=$1 dir=$2 stage=$3
shift 3
case $action in
  check)
    record=$dir/$stage.key
    if [ -f "$record" ] && [ "$(cat "$record")" = "$(key "$@")" ]; then
      echo "STAGE $stage: inputs unchanged since it last finished ($record), not run again"
      exit 0
    fi
    echo "STAGE $stage: $([ -f "$record" ] && echo "inputs changed since it last finished" || echo "no record of a finished run"), run"
    exit 1
    ;;
  done)
    mkdir -p "$dir"
    key "$@" > "$dir/$stage.key"
    echo "STAGE $stage: finished, inputs recorded in $dir/$stage.key"
    ;;
  clear)
    for name in "$stage" "$@"; do
      rm -f "$dir/$name.key"
    done
    ;;
  *)
    echo "usage: $0 check|done|clear DIR STAGE [INPUT...]" >&2
    exit 2
    ;;
esac

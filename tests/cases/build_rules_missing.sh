#!/bin/bash
# Bad input for 'make build-rules': the project's makefiles are copied to a
# temporary directory, where build-rules must pass as committed and must fail,
# naming the target, once one rule is taken away. The closing ECO's rule goes
# with its .PHONY entry (make then has no rule for it); the others lose only
# their rule, so that the .PHONY entry stands without a recipe (make would
# skip the stage): the Vt swaps after the closing ECO (called from
# top-final), the slice's second ECO (called from build-all), the top's
# target check and the own cases (called from the signoff recipe).
# usage: build_rules_missing.sh
set -euo pipefail

project=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# tree NAME MAKEFILE TARGET PHONY: a copy of the makefiles in NAME with
# TARGET's rule renamed in MAKEFILE, and its .PHONY entry too when PHONY is 1
# (no change when TARGET is empty)
tree() {
  local dir="$work/$1"
  mkdir -p "$dir"
  cp "$project/Makefile" "$dir/"
  cp -r "$project/flow" "$dir/"
  if [ -n "$3" ]; then
    sed -i "s/^$3:/$3-renamed:/" "$dir/$2"
    grep -q "^$3-renamed:" "$dir/$2" || { echo "BUILD-RULES-CASE FAIL: no rule '$3:' in $2 to rename" >&2; exit 1; }
    if [ "$4" = 1 ]; then
      sed -i "/^\.PHONY:/s/ $3\( \|$\)/ $3-renamed\1/" "$dir/$2"
    fi
  fi
  echo "$dir"
}

verdict=0
# judge DIR EXPECTED TARGET
judge() {
  local log="$1/build_rules.out"
  if make -C "$1" --no-print-directory build-rules BUILD_RULES_LOG="$1/build_rules.log" > "$log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" != "$2" ] || { [ "$2" = fail ] && \
       ! grep -q "No rule to make target '$3'\|Nothing to be done for '$3'" "$1/build_rules.log"; }; then
    echo "BUILD-RULES-CASE FAIL: $(basename "$1") should $2${3:+ on '$3'}, build-rules said:"
    sed 's/^/  /' "$log"
    verdict=1
    return
  fi
  echo "$(basename "$1"): $result$( [ "$2" = fail ] && echo "s on '$3': $(grep -h "'$3'" "$1/build_rules.log" | head -1)")"
}

judge "$(tree committed Makefile "" 0)" pass ""
judge "$(tree no_close_eco flow/Makefile top-close-eco 1)" fail top-close-eco
for entry in flow/Makefile:top-close-vt flow/Makefile:slice-eco-repair flow/Makefile:top-targets Makefile:own-cases; do
  file=${entry%%:*}; target=${entry#*:}
  judge "$(tree "no_$target" "$file" "$target" 0)" fail "$target"
done

if [ "$verdict" = 0 ]; then
  echo "CASE PASS: build-rules passes the committed makefiles and fails each copy with a rule taken away"
else
  echo "CASE FAIL: build_rules_missing"
fi
exit $verdict

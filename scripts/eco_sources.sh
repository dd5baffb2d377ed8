#!/bin/bash
# Sources of an ECO release: a copy of rtl/, model/, tb/ and tests/ with the
# patches of each change in eco/ applied, the RTL patch first. The copy is
# written only where its content changes, so that what reads it is redone
# only then. A patch that does not apply exactly stops it.
#
#   scripts/eco_sources.sh OUT CHANGE...

set -eu
out=${1%/}
shift
test $# -gt 0 || { echo "eco: no change named"; exit 1; }
mkdir -p "$(dirname "$out")"
work=$(mktemp -d "$out.new.XXXXXX")
trap 'rm -rf "$work"' EXIT
cp -r rtl model tb tests "$work"/
for change in "$@"; do
  for kind in rtl bench; do
    patch_file=eco/$change.$kind.patch
    test -f "$patch_file" || { echo "eco: no $patch_file"; exit 1; }
    if ! patch -p1 -s -F 0 -N -d "$work" --no-backup-if-mismatch < "$patch_file" > "$work.log" 2>&1; then
      cat "$work.log"; rm -f "$work.log"
      echo "eco: $patch_file does not apply to the sources"
      exit 1
    fi
    rm -f "$work.log"
  done
done
if [ -n "$(find "$work" -name '*.rej' -o -name '*.orig')" ]; then
  echo "eco: rejected hunks in the copy"
  exit 1
fi
mkdir -p "$out"
rsync -rc --delete "$work"/ "$out"/
echo "eco: sources of $* in $out"

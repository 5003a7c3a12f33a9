#!/usr/bin/env bash
# Writes metal/tb.patch from two copies of the bench: the metal configuration's bench before the change
# (BEFORE/tb) and the changed one (AFTER/tb). Usage: metal/make_tb_patch.sh BEFORE AFTER
set -euo pipefail
before=$1
after=$2
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
{
  cat "$here/tb_patch_header.txt"
  for file in cm_ref_pkg.sv carmanah_mas_tb.sv; do
    diff -u --label "a/tb/$file" --label "b/tb/$file" "$before/tb/$file" "$after/tb/$file" || [ $? -eq 1 ]
  done
} > "$here/tb.patch"
echo "wrote $here/tb.patch"

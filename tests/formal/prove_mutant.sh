#!/bin/sh
# Equivalence proof of a mutant against the RTL; usage: tests/formal/prove_mutant.sh PROOF.sby MUTANT.patch OUT
set -eu
cd "$(dirname "$0")/../.."
proof=$1
patch_file=$2
out=$3
name=$(basename "$proof" .sby)
module=$(sed -n 's|^+++ b/rtl/\(.*\)\.sv$|\1|p' "$patch_file")
[ -n "$module" ] || { echo "$patch_file: no RTL file in the patch"; exit 1; }

rm -rf "$out"
mkdir -p "$out/mutant"
cp rtl/*.sv tests/formal/*.sv "$proof" "$out/"
cp -r rtl "$out/mutant/"
patch -s -d "$out/mutant" -p1 < "$patch_file"

# The mutated module gets a _mutant suffix, so that one design can hold both.
sed "s/^module $module (/module ${module}_mutant (/" "$out/mutant/rtl/$module.sv" > "$out/${module}_mutant.sv"
grep -q "^module ${module}_mutant (" "$out/${module}_mutant.sv" || { echo "$module: module header not found"; exit 1; }

cd "$out"
sby -f -d proof "$name.sby" > sby.log 2>&1 || { tail -n 5 sby.log; echo "$name: proof did not pass (see $out/sby.log)"; exit 1; }
grep -E "summary: engine_0 .*returned|DONE" sby.log

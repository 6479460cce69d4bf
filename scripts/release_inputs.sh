#!/usr/bin/env bash
# ==============================================================================
# release_inputs.sh : stage input hashes of releases 1.1 and 2.0
# ==============================================================================
#
#   release_inputs.sh CHECKOUT OUTPUT
#
# Computes, in a scratch build folder, the content hash that each flow and
# ECO stage of releases 1.1 and 2.0 is rebuilt on, and writes one line per
# stage. Two checkouts whose files are equal line for line give those
# releases the same inputs, so their databases need no rebuild.
set -euo pipefail

checkout=$(cd "$1" && pwd)
output=$2
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

stages="synth floorplan place cts route final eco
        1ghz_synth 1ghz_floorplan 1ghz_place 1ghz_cts 1ghz_route 1ghz_final 1ghz_eco"

# The hashes name files from the project's root, so the checkout is copied
# under one fixed path and its build folder is the scratch folder.
mkdir -p "$scratch/project"
(cd "$checkout" && git archive HEAD) | tar -x -C "$scratch/project"
mkdir -p "$scratch/project/build"
: > "$output"
for stage in $stages; do
    make --no-print-directory -C "$scratch/project" "$scratch/project/build/flow/stamps/$stage.hash" > "$scratch/make.log" 2>&1 \
        || { cat "$scratch/make.log"; echo "release_inputs: no hash for $stage"; exit 1; }
    echo "$stage $(cat "$scratch/project/build/flow/stamps/$stage.hash")" >> "$output"
done
echo "release_inputs: $(wc -l < "$output") stage hashes of $(cd "$checkout" && git rev-parse --short HEAD)"

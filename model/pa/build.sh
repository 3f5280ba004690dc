#!/bin/sh
# Build libpa.so into $DPD_BUILD, or build/pa under the repository root
set -eu
here=$(cd "$(dirname "$0")" && pwd)
out=${DPD_BUILD:-$here/../../build/pa}
mkdir -p "$out"

# Link under a private name and rename, so a parallel build never loads a half-written library.
g++ -O2 -fPIC -shared -std=c++17 -ffp-contract=off -Wall -Wextra -Werror \
    -o "$out/libpa.so.$$" "$here/pa_models.cpp"
mv "$out/libpa.so.$$" "$out/libpa.so"
echo "$out/libpa.so"

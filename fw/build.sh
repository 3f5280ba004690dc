#!/bin/bash
# Builds build/fw/imem.hex and build/fw/dmem.hex; the link fails when code or data does not fit
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fw
mkdir -p "$out"

# Everything is built in a folder of its own and the images are moved in last, so a simulation that starts
# while another build runs never reads half an image.
work=$(mktemp -d "$out/build.XXXXXX")
trap 'rm -rf "$work"' EXIT

# -Os throughout keeps 2 KB of the instruction memory free for later changes, and the decisions it slows run
# while the array accumulates.
flags="-march=rv32i -mabi=ilp32 -Os -ffreestanding -nostdlib -std=c11 -Wall -Wextra -Werror
       -fno-tree-loop-distribute-patterns -fno-asynchronous-unwind-tables -fno-unwind-tables"
riscv64-unknown-elf-gcc $flags -T fw/link.ld -Wl,-Map="$work/firmware.map" -Wl,--no-relax-gp \
  -o "$work/firmware.elf" fw/start.S fw/*.c -lgcc

riscv64-unknown-elf-size -A "$work/firmware.elf" | grep -E '^\.(text|rodata|data|bss) '
python3 fw/image.py "$work/firmware.elf" "$work/imem.hex" "$work/dmem.hex"
for file in firmware.map firmware.elf dmem.hex imem.hex; do
  mv -f "$work/$file" "$out/$file"
done

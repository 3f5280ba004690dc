#!/bin/bash
# Builds build/fw/imem.hex, imem_high.hex and dmem.hex; the link fails when code or data does not fit
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/fw
mkdir -p "$out"

# Everything is built in a folder of its own and the images are moved in last, so a simulation that starts
# while another build runs never reads half an image.
work=$(mktemp -d "$out/build.XXXXXX")
trap 'rm -rf "$work"' EXIT

flags="-march=rv32i -mabi=ilp32 -O2 -ffreestanding -nostdlib -std=c11 -Wall -Wextra -Werror
       -fno-tree-loop-distribute-patterns -fno-asynchronous-unwind-tables -fno-unwind-tables"
riscv64-unknown-elf-gcc $flags -T fw/link.ld -Wl,-Map="$work/firmware.map" -Wl,--no-relax-gp \
  -o "$work/firmware.elf" fw/start.S fw/*.c -lgcc

riscv64-unknown-elf-size -A "$work/firmware.elf" | grep -E '^\.(text|rodata|data|bss) '
python3 fw/image.py "$work/firmware.elf" "$work/imem.hex" "$work/imem_high.hex" "$work/dmem.hex"
for file in firmware.map firmware.elf dmem.hex imem_high.hex imem.hex; do
  mv -f "$work/$file" "$out/$file"
done

// LB, LH, LW, LBU and LHU at every legal alignment from data and instruction memory
#include "harness.h"

// bytes of pattern: ff 01 7f 80 | 00 80 ff 7f
.macro load_pattern base
  lb a0, 0(\base)
  check a0, 0xFFFFFFFF
  lb a0, 1(\base)
  check a0, 0x00000001
  lb a0, 2(\base)
  check a0, 0x0000007F
  lb a0, 3(\base)
  check a0, 0xFFFFFF80
  lb a0, 4(\base)
  check a0, 0
  lb a0, 5(\base)
  check a0, 0xFFFFFF80
  lb a0, 7(\base)
  check a0, 0x7F
  lbu a0, 0(\base)
  check a0, 0xFF
  lbu a0, 1(\base)
  check a0, 0x01
  lbu a0, 2(\base)
  check a0, 0x7F
  lbu a0, 3(\base)
  check a0, 0x80
  lbu a0, 6(\base)
  check a0, 0xFF
  lh a0, 0(\base)
  check a0, 0x000001FF
  lh a0, 2(\base)
  check a0, 0xFFFF807F
  lh a0, 4(\base)
  check a0, 0xFFFF8000
  lh a0, 6(\base)
  check a0, 0x00007FFF
  lhu a0, 0(\base)
  check a0, 0x01FF
  lhu a0, 2(\base)
  check a0, 0x807F
  lhu a0, 4(\base)
  check a0, 0x8000
  lhu a0, 6(\base)
  check a0, 0x7FFF
  lw a0, 0(\base)
  check a0, 0x807F01FF
  lw a0, 4(\base)
  check a0, 0x7FFF8000
.endm

  begin

  // data memory, initialized from the image
  load_address s0, data_pattern
  load_pattern s0
  load_address s1, data_pattern + 8
  lw a0, -8(s1)
  check a0, 0x807F01FF
  lh a0, -6(s1)
  check a0, 0xFFFF807F
  load_address s1, data_pattern - 2047
  lbu a0, 2047(s1)
  check a0, 0xFF
  load_address s1, data_pattern + 2048 + 4
  lw a0, -2048(s1)
  check a0, 0x7FFF8000
  li s1, DMEM
  lw a0, 0(s1)
  check a0, 0x0BADF00D
  li s1, DMEM_END
  lw a0, -4(s1)
  check a0, 0xC001D00D
  lbu a0, -1(s1)
  check a0, 0xC0
  lh a0, -4(s1)
  check a0, 0xFFFFD00D

  // instruction memory: constants and an instruction word
  load_address s0, code_pattern
  load_pattern s0
  load_address s1, probe
  lw a0, 0(s1)
  check a0, 0x12300013
  lhu a0, 2(s1)
  check a0, 0x1230
  li s1, 0x4000
  lw a0, -4(s1)
  check a0, 0xFEEDC0DE
  lb a0, -1(s1)
  check a0, 0xFFFFFFFE
  lw a0, 0(zero)
  check a0, FIRST_INSTRUCTION
  done

probe:
  addi zero, zero, 0x123

  .section .rodata
  .balign 4
code_pattern:
  .word 0x807F01FF, 0x7FFF8000

  .section .text_end, "a"
  .skip 12
  .word 0xFEEDC0DE

  .data
  .word 0x0BADF00D
data_pattern:
  .word 0x807F01FF, 0x7FFF8000

  .section .data_end, "aw"
  .skip 12
  .word 0xC001D00D

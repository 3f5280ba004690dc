// Results used by the very next branch or JALR, and loads right behind stores to the same address
#include "harness.h"

// s0 is 1 after the branch falls through and 0 after it is taken. Nothing is placed between the branch and the
// instruction before it.
.macro branch op, first, second, taken
  \op \first, \second, 1f
  li s0, 1
  jal zero, 2f
1:
  li s0, 0
2:
  check s0, 1 - (\taken)
.endm

  begin
  load_address s1, buffer
  li s5, BUS + 0x900
  li s2, 1

  // Each operand is set first to a value that turns the branch the other way, so a stale read shows. One
  // operand is written by the instruction before the branch and the other two before, then the reverse.
  li a0, 100
  li a1, -100
  li a0, 5
  li a1, 6
  branch blt, a0, a1, 1
  li a0, 100
  li a1, -100
  li a1, 6
  li a0, 5
  branch blt, a0, a1, 1
  li a0, 7
  li a1, 7
  li a1, 8
  li a0, 8
  branch bne, a0, a1, 0
  li a0, 0x7FFFFFFF
  addi a0, a0, 1
  branch bltu, a0, s2, 0
  li a0, 1
  addi a0, a0, -2
  branch blt, a0, zero, 1
  li a0, 0
  lui a0, 0x80000
  branch bge, a0, zero, 0
  li a0, 0
  auipc a0, 0
  branch bgeu, a0, s2, 1

  // written two and three before
  li a0, 9
  li a1, 2
  li a0, 3
  addi a1, zero, 3
  addi a2, zero, 9
  branch beq, a0, a1, 1
  li a0, 9
  li a1, 2
  li a0, 3
  addi a1, zero, 3
  addi a2, zero, 9
  nop
  branch beq, a1, a0, 1

  // loaded right before
  li a0, 0x5A5A
  sw a0, 0(s1)
  sw a0, 0(s5)
  li a1, 0
  lw a1, 0(s1)
  branch bne, a1, a0, 0
  li a1, 0
  lw a1, 0(s1)
  branch beq, a0, a1, 1
  load_address s3, constants
  li a1, 0
  lw a1, 0(s3)
  branch bne, a1, a0, 0
  li a1, 0
  lw a1, 0(s5)
  branch beq, a0, a1, 1
  li a1, 0
  lw a1, 0(s5)
  branch bltu, a1, a0, 0
  li a1, 1
  li a2, 2
  lw a1, 0(s1)
  lw a2, 0(s5)
  branch beq, a1, a2, 1
  li a1, 1
  li a2, 2
  lw a2, 0(s5)
  lw a1, 0(s3)
  branch beq, a1, a2, 1
  li a1, 0
  lb a1, 4(s3)
  branch blt, a1, zero, 1
  li a1, -1
  lbu a1, 4(s3)
  branch blt, a1, zero, 0
  li a1, 0
  lhu a1, 6(s3)
  branch bltu, a0, a1, 1

  // counter read twice
  li a1, COUNTER_LOW
  lw a0, 0(a1)
  li a2, 0
  lw a2, 0(a1)
  branch bltu, a2, a0, 0
  lw a0, 0(a1)
  li a2, 0
  lw a2, 0(a1)
  branch bltu, a0, a2, 1

  // register shifts
  li a0, 0x00F0
  li a2, 4
  li a1, 0
  sll a1, a0, a2
  branch bltu, a1, a0, 0
  li a0, 0x0F00
  li a2, 8
  li a1, 0
  srl a1, a0, a2
  li a3, 0x000F
  branch bne, a1, a3, 0
  li a0, 0x80000000
  li a2, 31
  li a1, 0
  sra a1, a0, a2
  branch beq, a1, zero, 0
  sra a1, a0, a2
  addi a1, a1, 1
  branch beq, a1, zero, 1
  li a2, 3
  li a1, 0
  sll a1, a2, a2
  branch bgeu, a1, a2, 1

  // bus load, then a shift
  li a2, 0
  lw a1, 0(s5)
  srli a2, a1, 4
  branch bne, a2, zero, 1
  lw a1, 0(s5)
  li a2, 8
  li a3, -1
  sll a3, a1, a2
  branch blt, a3, zero, 0

  // JALR base written right before
  li s0, 0
  load_address a0, 1f
  jalr ra, 0(a0)
  addi s0, s0, 1
1:
  auipc a0, 0
  jalr ra, 16(a0)
  addi s0, s0, 2
  addi s0, s0, 4
  load_address s3, slots
  lw a0, 0(s3)
  jalr ra, 0(a0)
  addi s0, s0, 8
slot_code:
  load_address s4, data_slots
  lw a0, 0(s4)
  jalr ra, 0(a0)
  addi s0, s0, 16
slot_data:
  load_address a0, slot_bus
  sw a0, 4(s5)
  lw a0, 4(s5)
  jalr ra, 0(a0)
  addi s0, s0, 32
slot_bus:
  load_address a1, slot_shift
  slli a1, a1, 1
  li a2, 1
  srl a0, a1, a2
  jalr ra, 0(a0)
  addi s0, s0, 64
slot_shift:
  check s0, 0

  // rd = rs1, link used at once
  load_address t0, 1f
2:
  jalr t0, 0(t0)
  addi t0, t0, 4
1:
  addi a0, t0, 0
  check_address a0, 2b + 4
  load_address t0, 3f - 8
4:
  jalr t0, 8(t0)
  unreachable 2
3:
  addi a1, t0, 0
  check_address a1, 4b + 4

  // link read at the target
  load_address a0, 1f + 4
  li s0, 0
1:
  jal ra, 2f
  addi ra, ra, 4
2:
  bne ra, a0, 3f
  addi s0, s0, 1
3:
  check s0, 1
  load_address a0, 2f
1:
  jalr a1, 0(a0)
  addi a1, a1, 4
2:
  sub a2, a1, a0
  check a2, -4

  // store then load, widths and lanes
  li a0, 0x11223344
  sw a0, 8(s1)
  lw a1, 8(s1)
  check a1, 0x11223344
  li a0, 0xA5
  sb a0, 9(s1)
  lw a1, 8(s1)
  check a1, 0x1122A544
  li a0, 0xC3
  sb a0, 11(s1)
  lb a1, 11(s1)
  check a1, 0xFFFFFFC3
  li a0, 0x8765
  sh a0, 10(s1)
  lh a1, 10(s1)
  check a1, 0xFFFF8765
  li a0, 0x1234
  sh a0, 8(s1)
  lhu a1, 10(s1)
  check a1, 0x8765
  li a0, 0x7F
  sb a0, 8(s1)
  lhu a1, 8(s1)
  check a1, 0x127F
  li a0, 0x55667788
  sw a0, 12(s1)
  lbu a1, 13(s1)
  check a1, 0x77
  sw a0, 12(s1)
  lb a1, 15(s1)
  check a1, 0x55
  sh a0, 14(s1)
  lw a1, 12(s1)
  check a1, 0x77887788
  li a0, 0x01
  sb a0, 12(s1)
  sb a0, 13(s1)
  sb a0, 14(s1)
  sb a0, 15(s1)
  lw a1, 12(s1)
  check a1, 0x01010101

  // store, load and branch
  li a0, 0x600D
  sw a0, 16(s1)
  lw a1, 16(s1)
  branch beq, a1, a0, 1
  li a0, 0x0BAD
  sw a0, 8(s5)
  lw a1, 8(s5)
  branch bne, a0, a1, 0
  li a0, 0x42
  sb a0, 17(s1)
  lbu a1, 17(s1)
  branch beq, a0, a1, 1
  done

  .section .rodata
  .balign 4
constants:
  .word 0x5A5A, 0x8000FF80
slots:
  .word slot_code

  .data
buffer:
  .skip 20
data_slots:
  .word slot_data

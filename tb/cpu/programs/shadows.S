// Instructions fetched behind a taken branch, JAL or JALR, none of which may take effect
#include "harness.h"

#define MARKER 0x5EED5EED

// the preprocessor leaves macro arguments in quotes alone
.set fail_port, PORT_FAIL

.macro jump_register label
  load_address t0, \label
  jalr zero, 0(t0)
.endm

.macro link_register label
  load_address t0, \label
  jalr ra, 0(t0)
.endm

// four behind a forward transfer
.macro shadow transfer, first, second, third, fourth
  \transfer 1f
  \first
  \second
  \third
  \fourth
1:
.endm

// four behind a backward transfer
.macro backward transfer, first, second, third, fourth
  jal zero, 2f
1:
  jal zero, 3f
2:
  \transfer 1b
  \first
  \second
  \third
  \fourth
3:
.endm

// The target reads a register written behind the transfer at once, so a squashed write must not be forwarded
// either.
.macro quiet transfer
  li s0, 0
  li a0, 5
  shadow "\transfer", "addi s0, s0, 1", "addi a0, a0, 2", "addi s0, s0, 4", "addi a0, a0, 8"
  add a1, a0, s0
  check a1, 5
.endm

// stores, bus accesses, jumps and halts
.macro effects transfer
  shadow "\transfer", "sw s3, 0(s1)", "sh s3, 4(s1)", "sb s3, 9(s1)", "sw s3, 0(s5)"
  shadow "\transfer", "sw s3, fail_port(tp)", "lw s0, 4(s5)", "jal s0, fail", "beq zero, zero, fail"
  shadow "\transfer", ".word 0", "ecall", "ebreak", "lw s0, 0(s4)"
  shadow "\transfer", "lw s0, 2(s1)", "sw s3, 0(zero)", ".word 0x0060006F", "jalr zero, 2(s1)"
  shadow "\transfer", "jalr zero, 0(s4)", ".word 0x00000363", "sw s3, 0(s4)", "sh s3, 0(s5)"
  shadow "\transfer", "sh s3, 0(s5)", "sw s3, 0(s4)", ".word 0x00000363", "jalr zero, 0(s4)"
  shadow "\transfer", "jalr zero, 2(s1)", ".word 0x0060006F", "sw s3, 0(zero)", "lw s0, 2(s1)"
  shadow "\transfer", "lw s0, 0(s4)", "ebreak", "ecall", ".word 0"
  shadow "\transfer", "beq zero, zero, fail", "jal s0, fail", "lw s0, 4(s5)", "sw s3, fail_port(tp)"
  shadow "\transfer", "sw s3, 0(s5)", "sb s3, 9(s1)", "sh s3, 4(s1)", "sw s3, 0(s1)"
  backward "\transfer", "sw s3, 0(s1)", "lw s0, 4(s5)", "ecall", ".word 0"
  backward "\transfer", "jal s0, fail", "sw s3, 0(s5)", "lw s0, 0(s4)", "jalr zero, 2(s1)"
.endm

  begin
  load_address s1, buffer
  li s2, 1
  li s3, MARKER
  li s4, 0x00004000
  li s5, BUS + 0x800

  // register writes
  quiet "beq s2, s2,"
  quiet "bne s2, zero,"
  quiet "blt zero, s2,"
  quiet "bge s2, zero,"
  quiet "bltu zero, s2,"
  quiet "bgeu s2, zero,"
  quiet "jal zero,"
  quiet "jal ra,"
  quiet jump_register
  quiet link_register

  // other effects, bus accesses counted
  li s0, 0
  lw s6, PORT_COUNT(tp)
  effects "beq s2, s2,"
  effects "bne s2, zero,"
  effects "blt zero, s2,"
  effects "bge s2, zero,"
  effects "bltu zero, s2,"
  effects "bgeu s2, zero,"
  effects "jal zero,"
  effects "jal ra,"
  effects jump_register
  effects link_register
  lw s7, PORT_COUNT(tp)
  sub s7, s7, s6
  check s7, 1
  check s0, 0
  lw a0, 0(s1)
  check a0, 0x01234567
  lw a0, 4(s1)
  check a0, 0x89ABCDEF
  lw a0, 8(s1)
  check a0, 0x02468ACE
  lw a0, 0(s5)
  check a0, UNWRITTEN(0x800)
  done

fail:
  unreachable 1
  jal zero, fail

  .data
buffer:
  .word 0x01234567, 0x89ABCDEF, 0x02468ACE

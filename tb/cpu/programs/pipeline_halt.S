// Halts next to transfers and hazards, and the end of the instruction memory, one case per build (-DCASE_<name>)
#include "harness.h"

#define MARKER      0x3C5A96E1
#define SEVEN       0x77777777

#define AT_END(...) .pushsection .text_end, "ax" ; __VA_ARGS__ ; .popsection

  begin
  load_address s8, runs
  lw a0, 0(s8)
  addi a1, a0, 1
  sw a1, 0(s8)
  bne a0, zero, second_run
  load_address s1, words
  li s2, 1
  li s3, 0x5EED5EED
  li s4, 0x00004000
  li s5, 0
  li s6, 0
  li s7, SEVEN
  li s0, 0
  load_address t1, aligned

// halt at the target, others behind the transfer
#if defined(CASE_shadow_to_illegal)
  expect_halt CAUSE_ILLEGAL, target
  beq s2, s2, target
  ecall
  ebreak
  lw s7, 0(s4)
  .word 0x0060006F
target:
  .word 0
#elif defined(CASE_shadow_to_ecall)
  expect_halt CAUSE_SYSTEM, target
  jal zero, target
  .word 0
  ebreak
  jalr zero, 0(s4)
  lw s7, 2(s1)
target:
  ecall
#elif defined(CASE_shadow_to_load_fault)
  load_address t0, target
  expect_halt CAUSE_ACCESS, target
  jalr zero, 0(t0)
  ebreak
  .word 0
  ecall
  sw s3, 0(zero)
target:
  lw s7, 0(s4)

// bad jump targets behind a transfer and at its target
#elif defined(CASE_misaligned_jalr_reached)
  expect_halt CAUSE_ACCESS, target
  bne s2, zero, target
  .word 0x0060006F
  .word 0x00000363
  jalr zero, 2(t1)
  ecall
target:
  jalr s7, 2(t1)
#elif defined(CASE_misaligned_jal_reached)
  expect_halt CAUSE_ACCESS, target
  beq s2, s2, target
  jalr s7, 2(t1)
  jalr zero, 6(t1)
  .word 0x00000363
  ecall
target:
  jal s7, .+6
#elif defined(CASE_misaligned_branch_reached)
  expect_halt CAUSE_ACCESS, target
  jal zero, target
  .word 0x0060006F
  jalr zero, 2(t1)
  ecall
  ebreak
target:
  .word 0x00000363
#elif defined(CASE_beyond_reached)
  expect_halt CAUSE_ACCESS, 0x00004008
  bge s2, zero, target
  jalr zero, 0(s4)
  jalr zero, 4(s4)
  ecall
  ebreak
target:
  jalr zero, 8(s4)
#elif defined(CASE_beyond_jal)
  expect_halt CAUSE_ACCESS, 0x00004004
  jal zero, last_words
  AT_END(last_words: jal zero, .+20 ; ecall ; .word 0 ; ebreak)

// JALR on a base just loaded
#elif defined(CASE_load_to_misaligned_jalr)
  load_address t2, slot_misaligned
  expect_halt CAUSE_ACCESS, site
  lw t0, 0(t2)
site:
  jalr s7, 0(t0)
#elif defined(CASE_load_to_beyond_jalr)
  load_address t2, slot_beyond
  expect_halt CAUSE_ACCESS, 0x00004010
  lw t0, 0(t2)
site:
  jalr s7, 0(t0)
  ecall
  ebreak

// the instruction before a halt completes
#elif defined(CASE_before_ecall)
  expect_halt CAUSE_SYSTEM, site
  li s5, MARKER
site:
  ecall
  li s7, 0
  sw zero, 4(s1)
#elif defined(CASE_load_before_illegal)
  expect_halt CAUSE_ILLEGAL, site
  lw s6, 8(s1)
site:
  .word 0
  li s7, 0
  sw zero, 4(s1)
#elif defined(CASE_store_before_fault)
  expect_halt CAUSE_ACCESS, site
  sw s3, 0(s1)
site:
  lw s7, 2(s1)
  sw zero, 4(s1)
#elif defined(CASE_shift_before_ebreak)
  li a2, 8
  li a3, 0x00ABCDEF
  expect_halt CAUSE_SYSTEM, site
  sll s6, a3, a2
site:
  ebreak
  li s7, 0
#elif defined(CASE_jal_before_fault)
  expect_halt CAUSE_ACCESS, target
  jal s5, target
  .word 0
target:
  sw s7, 0(s4)

// last word of the instruction memory
#elif defined(CASE_last_jal)
  jal zero, last_words
  AT_END(last_words: addi s0, s0, 1 ; addi s0, s0, 2 ; addi s0, s0, 4 ; jal zero, back)
#elif defined(CASE_last_jalr)
  load_address s3, back
  jal zero, last_words
  AT_END(last_words: addi s0, s0, 1 ; addi s0, s0, 2 ; addi s0, s0, 4 ; jalr zero, 0(s3))
#elif defined(CASE_last_branch)
  jal zero, last_words
  AT_END(end_exit: jal zero, back ; last_words: addi s0, s0, 3 ; addi s0, s0, 4 ; bne s2, zero, end_exit)
#elif defined(CASE_branch_before_last)
  jal zero, last_words
  AT_END(end_exit: jal zero, back ; last_words: addi s0, s0, 7 ; beq s2, s2, end_exit ; ecall)
#elif defined(CASE_last_not_taken)
  expect_halt CAUSE_ACCESS, 0x00004000
  jal zero, last_words
  AT_END(end_exit: jal zero, back ; last_words: addi s5, s0, 3 ; addi s5, s5, 4 ; beq s2, zero, end_exit)
#elif defined(CASE_last_ecall)
  expect_halt CAUSE_SYSTEM, 0x00003FFC
  jal zero, last_words
  AT_END(last_words: addi s5, s0, 1 ; addi s5, s5, 2 ; addi s5, s5, 4 ; ecall)
#elif defined(CASE_last_load)
  expect_halt CAUSE_ACCESS, 0x00004000
  jal zero, last_words
  AT_END(last_words: addi s5, s0, 1 ; addi s5, s5, 2 ; addi s5, s5, 4 ; lw s6, 8(s1))
#elif defined(CASE_last_store)
  expect_halt CAUSE_ACCESS, 0x00004000
  jal zero, last_words
  AT_END(last_words: addi s5, s0, 1 ; addi s5, s5, 2 ; addi s5, s5, 4 ; sw s3, 0(s1))
#else
#error "no case selected"
#endif
  unreachable 1
  unreachable 1

back:
  check s0, 7
  done

// A halting case is checked in its second run, after the testbench has reset the core. Registers keep their
// values through that reset.
  .set checks, 0
second_run:
  check a0, 1
  load_address s1, words
  lw a1, 4(s1)
  check a1, 0x89ABCDEF
#if defined(CASE_before_ecall)
  check s5, MARKER
#elif defined(CASE_load_before_illegal) || defined(CASE_last_load)
  check s6, 0x02468ACE
#elif defined(CASE_shift_before_ebreak)
  check s6, 0xABCDEF00
#elif defined(CASE_jal_before_fault)
  check_address s5, target - 4
#elif defined(CASE_load_to_beyond_jalr)
  check_address s7, site + 4
#endif
#if defined(CASE_last_not_taken) || defined(CASE_last_ecall) || defined(CASE_last_load) || defined(CASE_last_store)
  check s5, 7
#endif
  lw a1, 0(s1)
#if defined(CASE_store_before_fault) || defined(CASE_last_store)
  check a1, 0x5EED5EED
#else
  check a1, 0x01234567
#endif
#if !defined(CASE_load_to_beyond_jalr)
  check s7, SEVEN
#endif
  done

  .balign 8
aligned:
  unreachable 2

  .section .rodata
  .balign 4
slot_misaligned:
  .word aligned + 2
slot_beyond:
  .word 0x00004010

  .data
runs:
  .word 0
words:
  .word 0x01234567, 0x89ABCDEF, 0x02468ACE

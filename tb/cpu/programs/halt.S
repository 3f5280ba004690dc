// Halt causes, one per build (-DCASE_<name>). The first run announces the halt and makes the fault; the
// testbench then resets the core, and the second run checks that the fault left both memories unchanged.
#include "harness.h"

#define FAULT(cause, ...) expect_halt cause, fault ; fault: __VA_ARGS__
#define FAULT_AT(cause, address, ...) expect_halt cause, address ; __VA_ARGS__
#define ACCESS_AT(address, ...) li t0, address ; FAULT(CAUSE_ACCESS, __VA_ARGS__)

  begin
  load_address s0, runs
  lw a0, 0(s0)
  addi a1, a0, 1
  sw a1, 0(s0)
  bne a0, zero, second_run
  li s1, BUS
  load_address s2, words
  load_address s4, code_word
  li s3, 0x5EED5EED

#if defined(CASE_ecall)
  FAULT(CAUSE_SYSTEM, ecall)
#elif defined(CASE_ebreak)
  FAULT(CAUSE_SYSTEM, ebreak)
#elif defined(CASE_unannounced)
  ecall
#elif defined(CASE_ecall_after_store)
  li t0, 0x11
  sw t0, PORT_PRINT(tp)
  FAULT(CAUSE_SYSTEM, ecall)

// illegal instructions
#elif defined(CASE_illegal_zero)
  FAULT(CAUSE_ILLEGAL, .word 0x00000000)
#elif defined(CASE_illegal_ones)
  FAULT(CAUSE_ILLEGAL, .word 0xFFFFFFFF)
#elif defined(CASE_illegal_compressed)
  FAULT(CAUSE_ILLEGAL, .word 0x00010001)
#elif defined(CASE_illegal_custom)
  FAULT(CAUSE_ILLEGAL, .word 0x0000000B)
#elif defined(CASE_illegal_csr)
  FAULT(CAUSE_ILLEGAL, .word 0x34001073)
#elif defined(CASE_illegal_rdcycle)
  FAULT(CAUSE_ILLEGAL, .word 0xC0002573)
#elif defined(CASE_illegal_mul)
  FAULT(CAUSE_ILLEGAL, .word 0x02C58533)
#elif defined(CASE_illegal_amo)
  FAULT(CAUSE_ILLEGAL, .word 0x00C5A52F)
#elif defined(CASE_illegal_shift_immediate)
  FAULT(CAUSE_ILLEGAL, .word 0x02051513)
#elif defined(CASE_illegal_funct7)
  FAULT(CAUSE_ILLEGAL, .word 0x40C5C533)
#elif defined(CASE_illegal_load_width)
  FAULT(CAUSE_ILLEGAL, .word 0x00013503)
#elif defined(CASE_illegal_store_width)
  FAULT(CAUSE_ILLEGAL, .word 0x00A13023)
#elif defined(CASE_illegal_branch)
  FAULT(CAUSE_ILLEGAL, .word 0x00002463)
#elif defined(CASE_illegal_jalr)
  FAULT(CAUSE_ILLEGAL, .word 0x00009067)
#elif defined(CASE_illegal_mret)
  FAULT(CAUSE_ILLEGAL, .word 0x30200073)
#elif defined(CASE_illegal_after_jump)
  expect_halt CAUSE_ILLEGAL, fault
  jal zero, fault
  unreachable 2
fault:
  .word 0

// misaligned loads and stores
#elif defined(CASE_load_word_1)
  FAULT(CAUSE_ACCESS, lw a0, 1(s2))
#elif defined(CASE_load_word_2)
  FAULT(CAUSE_ACCESS, lw a0, 2(s2))
#elif defined(CASE_load_word_3)
  FAULT(CAUSE_ACCESS, lw a0, 3(s2))
#elif defined(CASE_load_half_1)
  FAULT(CAUSE_ACCESS, lh a0, 1(s2))
#elif defined(CASE_load_half_3)
  FAULT(CAUSE_ACCESS, lh a0, 3(s2))
#elif defined(CASE_load_half_unsigned_1)
  FAULT(CAUSE_ACCESS, lhu a0, 1(s2))
#elif defined(CASE_load_zero_misaligned)
  FAULT(CAUSE_ACCESS, lw zero, 2(s2))
#elif defined(CASE_load_imem_misaligned)
  FAULT(CAUSE_ACCESS, lw a0, 2(s4))
#elif defined(CASE_load_bus_misaligned)
  FAULT(CAUSE_ACCESS, lw a0, 2(s1))
#elif defined(CASE_store_word_1)
  FAULT(CAUSE_ACCESS, sw s3, 1(s2))
#elif defined(CASE_store_word_2)
  FAULT(CAUSE_ACCESS, sw s3, 2(s2))
#elif defined(CASE_store_word_3)
  FAULT(CAUSE_ACCESS, sw s3, 3(s2))
#elif defined(CASE_store_half_1)
  FAULT(CAUSE_ACCESS, sh s3, 1(s2))
#elif defined(CASE_store_half_3)
  FAULT(CAUSE_ACCESS, sh s3, 3(s2))
#elif defined(CASE_store_bus_misaligned)
  FAULT(CAUSE_ACCESS, sw s3, 2(s1))

// misaligned jump and branch targets, reported at the jump
#elif defined(CASE_jalr_misaligned)
  load_address t0, words_code
  FAULT(CAUSE_ACCESS, jalr ra, 2(t0))
#elif defined(CASE_jalr_misaligned_odd)
  load_address t0, words_code
  FAULT(CAUSE_ACCESS, jalr ra, 3(t0))
#elif defined(CASE_jal_misaligned)
  FAULT(CAUSE_ACCESS, .word 0x0060006F)
#elif defined(CASE_branch_misaligned)
  FAULT(CAUSE_ACCESS, .word 0x00000363)

// unmapped addresses
#elif defined(CASE_load_imem_end)
  ACCESS_AT(0x00004000, lw a0, 0(t0))
#elif defined(CASE_load_gap)
  ACCESS_AT(0x0000FFFC, lw a0, 0(t0))
#elif defined(CASE_load_dmem_end)
  ACCESS_AT(DMEM_END, lw a0, 0(t0))
#elif defined(CASE_load_counter_end)
  ACCESS_AT(0x00020008, lw a0, 0(t0))
#elif defined(CASE_load_below_bus)
  ACCESS_AT(0x00FFFFFC, lw a0, 0(t0))
#elif defined(CASE_load_above_bus)
  ACCESS_AT(0x02000000, lw a0, 0(t0))
#elif defined(CASE_load_top)
  ACCESS_AT(0xFFFFFFFC, lw a0, 0(t0))
#elif defined(CASE_store_dmem_end)
  ACCESS_AT(DMEM_END, sw s3, 0(t0))
#elif defined(CASE_store_dmem_alias)
  ACCESS_AT(0x00014004, sw s3, 0(t0))
#elif defined(CASE_store_above_bus)
  ACCESS_AT(0x02000000, sw s3, 0(t0))
#elif defined(CASE_store_counter)
  ACCESS_AT(COUNTER_LOW, sw s3, 0(t0))
#elif defined(CASE_load_counter_byte)
  ACCESS_AT(COUNTER_LOW, lbu a0, 0(t0))
#elif defined(CASE_load_bus_byte)
  FAULT(CAUSE_ACCESS, lb a0, 0(s1))
#elif defined(CASE_store_bus_half)
  FAULT(CAUSE_ACCESS, sh s3, 0(s1))
#elif defined(CASE_store_top)
  ACCESS_AT(0xFFFFFFFC, sw s3, 0(t0))

// stores to instruction memory
#elif defined(CASE_store_imem_word)
  FAULT(CAUSE_ACCESS, sw s3, 0(s4))
#elif defined(CASE_store_imem_half)
  FAULT(CAUSE_ACCESS, sh s3, 2(s4))
#elif defined(CASE_store_imem_byte)
  FAULT(CAUSE_ACCESS, sb s3, 1(s4))
#elif defined(CASE_store_imem_zero)
  FAULT(CAUSE_ACCESS, sw s3, 0(zero))

// fetch outside instruction memory, reported at the address fetched, whether a jump, a branch or running off
// the end leads there
#elif defined(CASE_fetch_imem_end)
  li t0, 0x00004000
  FAULT_AT(CAUSE_ACCESS, 0x00004000, jalr zero, 0(t0))
#elif defined(CASE_fetch_dmem)
  li t0, DMEM
  FAULT_AT(CAUSE_ACCESS, DMEM, jalr zero, 0(t0))
#elif defined(CASE_fetch_branch_far)
  FAULT_AT(CAUSE_ACCESS, 0x00004000, jal zero, last_word)
  .pushsection .text_end, "ax"
  .skip 12
last_word:
  beq zero, zero, .+4
  .popsection
#elif defined(CASE_fetch_fall_through)
  FAULT_AT(CAUSE_ACCESS, 0x00004000, jal zero, last_words)
  .pushsection .text_end, "ax"
last_words:
  addi zero, zero, 0
  addi zero, zero, 0
  addi zero, zero, 0
  addi zero, zero, 0
  .popsection
#else
#error "no halt case selected"
#endif
  unreachable 1
  unreachable 1

second_run:
  check a0, 1
  load_address s2, words
  lw a1, 0(s2)
  check a1, 0x01234567
  lw a1, 4(s2)
  check a1, 0x89ABCDEF
  load_address s4, code_word
  lw a1, 0(s4)
  check a1, 0x600DF00D
  lw a1, 0(zero)
  check a1, FIRST_INSTRUCTION
  done

words_code:
  unreachable 3

  .section .rodata
  .balign 4
code_word:
  .word 0x600DF00D

  .data
runs:
  .word 0
words:
  .word 0x01234567, 0x89ABCDEF

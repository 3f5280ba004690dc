// Link register of a jump, one case per build (-DCASE_<name>). The first run makes the jump and halts; the
// testbench then resets the core, and the second run checks the registers, which keep their values through a
// reset of the core.
#include "harness.h"

#define MARKER      0x3C5A96E1
#define BASE_MARKER 0x0BADC0DE

  begin
  load_address s0, runs
  lw a0, 0(s0)
  addi a1, a0, 1
  sw a1, 0(s0)
  bne a0, zero, second_run
  li s5, MARKER
  li s6, BASE_MARKER

// A misaligned target halts on the jump itself, so its rd keeps the marker
#if defined(CASE_jal)
  expect_halt CAUSE_ACCESS, site
site:
  jal s5, .+2
#elif defined(CASE_jal_backward)
  expect_halt CAUSE_ACCESS, site
site:
  jal s5, .-6
#elif defined(CASE_jal_zero)
  expect_halt CAUSE_ACCESS, site
site:
  jal zero, .+2
#elif defined(CASE_jalr)
  load_address s6, target
  expect_halt CAUSE_ACCESS, site
site:
  jalr s5, 2(s6)
#elif defined(CASE_jalr_sum)
  load_address s6, target + 1
  expect_halt CAUSE_ACCESS, site
site:
  jalr s5, 1(s6)
#elif defined(CASE_jalr_same)
  load_address s5, target
  expect_halt CAUSE_ACCESS, site
site:
  jalr s5, 2(s5)
#elif defined(CASE_jalr_zero)
  load_address s6, target
  expect_halt CAUSE_ACCESS, site
site:
  jalr zero, 2(s6)

// Bit 0 alone is cleared by JALR, so the jump is taken and links; the target halts on purpose
#elif defined(CASE_jalr_odd)
  load_address s6, target
  expect_halt CAUSE_SYSTEM, target
site:
  jalr s5, 1(s6)
  .word 0
#elif defined(CASE_jalr_odd_same)
  load_address s5, target + 1
  expect_halt CAUSE_SYSTEM, target
site:
  jalr s5, 0(s5)
  .word 0
#else
#error "no jump case selected"
#endif
  unreachable 1
  unreachable 1

target:
  ebreak
  unreachable 2

second_run:
  check a0, 1
  check zero, 0
#if defined(CASE_jal) || defined(CASE_jal_backward) || defined(CASE_jal_zero)
  check s5, MARKER
  check s6, BASE_MARKER
#elif defined(CASE_jalr) || defined(CASE_jalr_zero)
  check s5, MARKER
  check_address s6, target
#elif defined(CASE_jalr_sum)
  check s5, MARKER
  check_address s6, target + 1
#elif defined(CASE_jalr_same)
  check_address s5, target
  check s6, BASE_MARKER
#elif defined(CASE_jalr_odd)
  check_address s5, site + 4
  check_address s6, target
#elif defined(CASE_jalr_odd_same)
  check_address s5, site + 4
  check s6, BASE_MARKER
#endif
  done

  .data
runs:
  .word 0

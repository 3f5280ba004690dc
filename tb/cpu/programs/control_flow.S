// Transfers in quick succession, jumps to the next instruction and loops that must count exactly
#include "harness.h"
  begin
  li s2, 1

  // not-taken branch
  li s0, 0
  bne s2, s2, fail
  addi s0, s0, 1
  addi s0, s0, 2
  addi s0, s0, 4
  addi s0, s0, 8
  check s0, 15

  // not taken, taken, not taken
  li s0, 0
  beq s2, zero, fail
  bne s2, zero, 1f
  addi s0, s0, 1
  addi s0, s0, 2
1:
  blt s2, zero, fail
  addi s0, s0, 4
  check s0, 4

  // chain of taken transfers
  li s0, 0
  load_address s3, 3f
  beq s2, s2, 1f
  addi s0, s0, 1
1:
  bne s2, zero, 2f
  addi s0, s0, 2
2:
  jalr ra, 0(s3)
  addi s0, s0, 4
3:
  jal t1, 4f
  addi s0, s0, 8
4:
  bgeu s2, zero, 5f
  addi s0, s0, 16
5:
  check s0, 0
  check_address ra, 3b - 4
  check_address t1, 4b - 4

  // taken branch behind a taken branch
  li s0, 0
  beq s2, s2, 1f
  beq s2, s2, fail
  jal zero, fail
1:
  addi s0, s0, 1
  check s0, 1

  // transfers to the next instruction
  li s0, 0
  beq s2, s2, 1f
1:
  addi s0, s0, 1
  jal ra, 2f
2:
  addi s0, s0, 2
  load_address t0, 3f
  jalr t1, 0(t0)
3:
  addi s0, s0, 4
  bge s2, s2, 4f
4:
  addi s0, s0, 8
  check s0, 15
  check_address ra, 2b
  check_address t1, 3b

  // backward branch taken once
  li s0, 0
  li a0, 2
1:
  addi a0, a0, -1
  bne a0, zero, 1b
  addi s0, s0, 1
  check s0, 1
  check a0, 0

  // Loops of one, two and three instructions ahead of the branch. The writes behind the branch must happen
  // only on the way out.
  li a0, 0
  li a1, 7
  li s0, 0
1:
  addi a0, a0, 1
  bltu a0, a1, 1b
  addi s0, s0, 1
  addi s0, s0, 2
  addi s0, s0, 4
  check a0, 7
  check s0, 7

  li a0, 9
  li a2, 0
  li s0, 0
1:
  addi a2, a2, 3
  addi a0, a0, -1
  bne a0, zero, 1b
  addi s0, s0, 1
  addi s0, s0, 2
  check a2, 27
  check s0, 3

  li a0, -5
  li a2, 0
  li a3, 0
  li s0, 0
1:
  addi a2, a2, 1
  add a3, a3, a2
  addi a0, a0, 1
  blt a0, zero, 1b
  addi s0, s0, 1
  check a2, 5
  check a3, 15
  check s0, 1

  // nested loops, 4 by 6
  li a0, 4
  li a2, 0
1:
  li a1, 6
2:
  addi a2, a2, 1
  addi a1, a1, -1
  bne a1, zero, 2b
  addi a0, a0, -1
  bne a0, zero, 1b
  check a2, 24

  // loop closed by JAL
  li a0, 0
  li a1, 5
1:
  beq a0, a1, 2f
  addi a0, a0, 1
  jal zero, 1b
  addi a0, a0, 100
2:
  check a0, 5

  // loop closed by JALR
  li a0, 0
  li a1, 6
  load_address t0, 1f
1:
  addi a0, a0, 1
  beq a0, a1, 2f
  jalr zero, 0(t0)
  addi a0, a0, 100
2:
  check a0, 6

  // branch to itself, not taken
  li s0, 0
1:
  beq s2, zero, 1b
  addi s0, s0, 1
  check s0, 1
  done

fail:
  unreachable 1
  jal zero, fail

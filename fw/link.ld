/* Code and .rodata in the 16 KB instruction memory, .data, .bss and the stack in the 4 KB data memory */
OUTPUT_ARCH(riscv)
ENTRY(_start)

MEMORY
{
  imem (rx) : ORIGIN = 0x00000000, LENGTH = 16K
  dmem (rw) : ORIGIN = 0x00010000, LENGTH = 4K
}

STACK_RESERVE = 2048;

SECTIONS
{
  .text : {
    KEEP(*(.text.start))
    *(.text .text.*)
  } > imem

  .rodata : ALIGN(4) {
    *(.rodata .rodata.* .srodata .srodata.*)
  } > imem

  .data : ALIGN(4) {
    __data_start = .;
    *(.data .data.* .sdata .sdata.*)
    . = ALIGN(4);
    __data_end = .;
  } > dmem AT > imem
  __data_load = LOADADDR(.data);

  .bss (NOLOAD) : ALIGN(4) {
    __bss_start = .;
    *(.bss .bss.* .sbss .sbss.* COMMON)
    . = ALIGN(4);
    __bss_end = .;
  } > dmem

  __stack_top = ORIGIN(dmem) + LENGTH(dmem);
  ASSERT(__bss_end + STACK_RESERVE <= __stack_top, "data memory: .data, .bss and the stack reserve do not fit")

  /DISCARD/ : {
    *(.eh_frame .eh_frame_hdr .comment)
  }
}

/* Test programs: code and constants in instruction memory, data in data memory */
OUTPUT_ARCH(riscv)
ENTRY(_start)

MEMORY
{
  imem (rx) : ORIGIN = 0x00000000, LENGTH = 16K
  dmem (rw) : ORIGIN = 0x00010000, LENGTH = 4K
}

SECTIONS
{
  .text : { *(.text.start) *(.text .text.*) *(.rodata .rodata.* .srodata .srodata.*) } > imem
  .text_end 0x00003FF0 : { KEEP(*(.text_end)) } > imem
  .data : { *(.data .data.* .sdata .sdata.*) *(.bss .bss.* .sbss .sbss.* COMMON) } > dmem
  .data_end 0x00010FF0 : { KEEP(*(.data_end)) } > dmem
  /DISCARD/ : { *(.comment) *(.riscv.attributes) *(.note*) *(.eh_frame) }
}

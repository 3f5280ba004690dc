// Unit sequencing on the register map: capture, array, solver, generator, banks, aligner and converters
#ifndef HARDWARE_H
#define HARDWARE_H

#include <stdint.h>
#include "firmware.h"

// 2,100 sample periods of aligner settling are 1,050 ctrl_clk cycles; the config crossing adds a few.
#define SETTLE_CYCLES          1100u
#define CAPTURE_LIMIT          400000u
#define ARRAY_LIMIT            1000000u
#define SOLVER_LIMIT           500000u
#define GENERATOR_LIMIT        100000u
#define METER_LIMIT            750000u
#define START_ATTEMPTS         8
#define SPI_DIVIDER            3u
#define DAC_CHECK_CYCLES       46080u

struct watch {
  int adapt;
  int feedback;
  int dac;
};

extern struct watch watch;

int service(void);
int hw_select(int antenna);
void hw_write_alignment(int antenna, const struct setting *setting);
void hw_read_alignment(int antenna, struct setting *setting);
int hw_capture_start(int half);
int hw_capture_finish(int *valid);
int hw_array_start(int half, int antenna, uint32_t mode);
int hw_array_finish(void);
int hw_array(int half, int antenna, uint32_t mode);
int hw_read_powers(struct powers *p);
int hw_read_correlation(wide *power, wide *feedback);
int hw_meter_start(int antenna);
int hw_meter_finish(int *done);
int hw_read_meter(int new_bank, struct meter *m);
int hw_solve(int antenna, int32_t lambda_log2, int32_t step_shift, uint32_t *flag);
int hw_generate(int antenna, int *refused);
int hw_swap(int antenna);
int hw_bank(int antenna);
int hw_accepted(int antenna);
void hw_set_accepted(int antenna);
void hw_control(uint32_t mask, uint32_t value);
int hw_selected(void);
uint32_t spi_transfer(uint32_t select, uint32_t first, uint32_t second);
void follow_links(uint32_t status);

#endif

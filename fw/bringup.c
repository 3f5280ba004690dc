// Bring-up after reset: converters, links, DAC confirmation, PA enables and the capture settings
#include "firmware.h"
#include "hal.h"
#include "hardware.h"

enum {
  BRING_UP_CONVERTERS = 1,
  BRING_UP_BASEBAND = 2,
  BRING_UP_OBSERVATION = 3,
  BRING_UP_DAC = 4,
  BRING_UP_PROTECTION = 5,
  BRING_UP_RUNNING = 6,
};

// Converter wake-up after reset release (assumed, 100 us) and the observation link's wait at bring-up (10 ms).
#define CONVERTER_WAKE_CYCLES  4608u
#define OBS_LINK_CYCLES        460800u
#define PROTECTION_CYCLES      460800u

static void state(uint32_t step)
{
  fw.bring_up = (fw.bring_up & ~0xFFu) | step;
  reg_write(REG_FW_GLOBAL(2), fw.bring_up);
}

// Margin alarms are followed in every wait, here and after bring-up, so a link whose wait has ended still comes up.
static int align_link(uint32_t aligned, uint32_t limit)
{
  uint64_t start = cycles();
  for (;;) {
    uint32_t status = reg_read(REG_STATUS);
    follow_links(status);
    if (status & aligned)
      return 1;
    if (limit && cycles() - start > limit)
      return 0;
  }
}

// The DAC leaves reset only when the firmware releases it, so it may have missed the link's start-up training
// (4096 frames, 133 us after the DAC link reset), as it does when the processor is started late. The firmware
// therefore asks for training once, holds the request until the link shows it, and then waits for the DAC.
static void confirm_dac_at_bring_up(void)
{
  hw_control(CONTROL_DAC_TRAIN, CONTROL_DAC_TRAIN);
  while (!(reg_read(REG_STATUS) & STATUS_DAC_TRAINING))
    ;
  hw_control(CONTROL_DAC_TRAIN, 0u);
  while (!(spi_transfer(SPI_SELECT_DAC, SPI_READ | DAC_REG_STATUS, 0u) & DAC_STATUS_ALIGNED))
    follow_links(reg_read(REG_STATUS));
  reg_write(REG_DAC_ALIGNED, DAC_ALIGNED_BIT);
}

static void wait_protection(void)
{
  uint64_t start = cycles();
  while (cycles() - start < PROTECTION_CYCLES) {
    uint32_t status = reg_read(REG_STATUS);
    follow_links(status);
    if (((status & STATUS_PROTECTION_MASK) >> STATUS_PROTECTION_SHIFT) == PROTECTION_RUNNING)
      return;
  }
}

void bring_up(void)
{
  watch.adapt = 0;
  watch.feedback = 0;
  watch.dac = 0;
  status_global();

  state(BRING_UP_CONVERTERS);
  reg_write(REG_CONVERTER, CONVERTER_DAC_RUN | CONVERTER_ADC_RUN);
  wait_cycles(CONVERTER_WAKE_CYCLES);
  uint32_t dac_id = spi_transfer(SPI_SELECT_DAC, SPI_READ | DAC_REG_ID, 0u);
  uint32_t adc_id = spi_transfer(SPI_SELECT_ADC, SPI_READ | ADC_REG_ID, 0u);
  fw.bring_up = (dac_id << 8) | (adc_id << 16);

  state(BRING_UP_BASEBAND);
  align_link(STATUS_BB_ALIGNED, 0);

  // Without the feedback link the PAs still come up, and adaptation starts frozen.
  state(BRING_UP_OBSERVATION);
  int observed = align_link(STATUS_OBS_ALIGNED, OBS_LINK_CYCLES);

  state(BRING_UP_DAC);
  confirm_dac_at_bring_up();

  state(BRING_UP_PROTECTION);
  reg_write(REG_CAPTURE_FLOOR, WINDOW_FLOOR);
  reg_write(REG_CAPTURE_DEADLINE, CAPTURE_DEADLINE);
  for (int a = 0; a < ANTENNAS; a++)
    hw_write_alignment(a, &fw.antenna[a].alignment);
  hw_select(0);
  hw_control(CONTROL_PA_REQUEST | CONTROL_ADAPT_ENABLE, CONTROL_PA_REQUEST | CONTROL_ADAPT_ENABLE);
  wait_protection();

  fw.frozen = !observed;
  watch.adapt = 1;
  watch.feedback = observed;
  watch.dac = 1;
  state(BRING_UP_RUNNING);
}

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

// While the margin alarm repeats, the release phase is set once to the arrival phase plus one.
static int align_link(int observation, uint32_t limit)
{
  uint32_t aligned = observation ? STATUS_OBS_ALIGNED : STATUS_BB_ALIGNED;
  uint32_t margin = observation ? ALARM_OBS_MARGIN : ALARM_BB_MARGIN;
  uint32_t arrival_register = observation ? REG_OBS_ARRIVAL : REG_BB_ARRIVAL;
  uint32_t release_register = observation ? REG_OBS_RELEASE : REG_BB_RELEASE;
  int moved = 0;
  uint64_t start = cycles();

  for (;;) {
    uint32_t status = reg_read(REG_STATUS);
    follow_adc_training(status);
    if (status & aligned)
      return 1;
    if (!moved && (reg_read(REG_ALARM) & margin)) {
      uint32_t phase = reg_read(arrival_register) & ARRIVAL_PHASE_MASK;
      reg_write(release_register, phase >= 2 ? 0u : phase + 1);
      reg_write(REG_ALARM, margin);
      moved = 1;
    }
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
    follow_adc_training(reg_read(REG_STATUS));
  reg_write(REG_DAC_ALIGNED, DAC_ALIGNED_BIT);
}

static void wait_protection(void)
{
  uint64_t start = cycles();
  while (cycles() - start < PROTECTION_CYCLES) {
    uint32_t status = reg_read(REG_STATUS);
    follow_adc_training(status);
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
  align_link(0, 0);

  // Without the feedback link the PAs still come up, and adaptation starts frozen.
  state(BRING_UP_OBSERVATION);
  int observed = align_link(1, OBS_LINK_CYCLES);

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

// Unit sequencing on the register map
#include "hal.h"
#include "hardware.h"

struct watch watch;

static int selected = -1;
static uint64_t quiet_until;
static int adc_pattern;
static uint64_t next_dac_check;

void hw_control(uint32_t mask, uint32_t value)
{
  uint32_t control = reg_read(REG_CONTROL);
  reg_write(REG_CONTROL, (control & ~mask) | (value & mask));
}

int hw_selected(void)
{
  return selected;
}

static void quiet(void)
{
  quiet_until = cycles() + SETTLE_CYCLES;
}

// converters

uint32_t spi_transfer(uint32_t select, uint32_t first, uint32_t second)
{
  uint32_t divider = SPI_DIVIDER << SPI_DIVIDER_SHIFT;
  reg_write(REG_SPI_CONTROL, divider | select);
  reg_write(REG_SPI_DATA, first);
  while (reg_read(REG_SPI_DATA) & SPI_BUSY)
    ;
  reg_write(REG_SPI_DATA, second);
  uint32_t reply;
  while ((reply = reg_read(REG_SPI_DATA)) & SPI_BUSY)
    ;
  reg_write(REG_SPI_CONTROL, divider);
  return reply & 0xFFu;
}

// The observation receiver asks for the ADC's training pattern whenever it has lost alignment.
static void follow_adc_training(uint32_t status)
{
  int wanted = (status & STATUS_OBS_TRAIN_REQUEST) != 0;
  if (wanted == adc_pattern)
    return;
  adc_pattern = wanted;
  spi_transfer(SPI_SELECT_ADC, ADC_REG_CONTROL, wanted ? ADC_CONTROL_TRAINING : 0u);
}

// Until a training has been released after a sample-domain reset, a receiver releases only an arrival one sample
// period ahead of its release phase, and two trainings of one input can arrive a sample period apart. Every margin
// alarm therefore moves the release phase to the latest arrival plus one, not only the first. The alarm is cleared
// before the arrival is read, so an alarm of a later training stays set and is followed in its turn.
static void follow_margin(uint32_t alarms, uint32_t margin, uint32_t arrival, uint32_t release)
{
  if (!(alarms & margin))
    return;
  reg_write(REG_ALARM, margin);
  uint32_t phase = reg_read(arrival) & ARRIVAL_PHASE_MASK;
  uint32_t offset = reg_read(release) & ~RELEASE_PHASE_MASK;
  reg_write(release, offset | (phase >= 2 ? 0u : phase + 1));
}

void follow_links(uint32_t status)
{
  follow_adc_training(status);
  if ((status & (STATUS_BB_ALIGNED | STATUS_OBS_ALIGNED)) == (STATUS_BB_ALIGNED | STATUS_OBS_ALIGNED))
    return;
  uint32_t alarms = reg_read(REG_ALARM);
  follow_margin(alarms, ALARM_BB_MARGIN, REG_BB_ARRIVAL, REG_BB_RELEASE);
  follow_margin(alarms, ALARM_OBS_MARGIN, REG_OBS_ARRIVAL, REG_OBS_RELEASE);
}

// DAC_ALIGNED is cleared by every DAC link hold and training, and the PA enables stay off until it is set again
// from the DAC's own status.
static void confirm_dac(uint32_t status)
{
  uint64_t now = cycles();
  if (now < next_dac_check)
    return;
  next_dac_check = now + DAC_CHECK_CYCLES;
  if (status & (STATUS_DAC_TRAINING | STATUS_DAC_IN_RESET))
    return;
  if (reg_read(REG_DAC_ALIGNED) & DAC_ALIGNED_BIT)
    return;
  if (spi_transfer(SPI_SELECT_DAC, SPI_READ | DAC_REG_STATUS, 0u) & DAC_STATUS_ALIGNED)
    reg_write(REG_DAC_ALIGNED, DAC_ALIGNED_BIT);
}

int service(void)
{
  uint32_t status = reg_read(REG_STATUS);
  follow_links(status);
  if (watch.dac)
    confirm_dac(status);
  if (watch.adapt && (status & STATUS_ADAPT_IN_RESET))
    return ABORT_RESET;
  if (watch.feedback && !(status & STATUS_OBS_ALIGNED))
    return ABORT_FEEDBACK;
  return OK;
}

// Waits for a unit that was started. Busy falls a cycle before the sticky done flag rises, so a read that
// shows neither is taken again before the run counts as lost to an adaptation-domain reset.
static int poll_unit(uint32_t address, uint32_t busy, uint32_t done, uint32_t limit, uint32_t *value)
{
  uint64_t start = cycles();
  for (;;) {
    *value = reg_read(address);
    if (*value & done)
      return OK;
    if (!(*value & busy)) {
      *value = reg_read(address);
      if (*value & done)
        return OK;
      if (!(*value & busy))
        return ABORT_RESET;
    }
    TRY(service());
    if (cycles() - start > limit)
      return ABORT_TIMEOUT;
  }
}

// Waits until a unit is idle before it is started again.
static int wait_idle(uint32_t address, uint32_t busy, uint32_t limit)
{
  uint64_t start = cycles();
  while (reg_read(address) & busy) {
    TRY(service());
    if (cycles() - start > limit)
      return ABORT_TIMEOUT;
  }
  return OK;
}

static int wait_quiet(void)
{
  while (cycles() < quiet_until)
    TRY(service());
  return OK;
}

// A start can be refused for a few cycles after the previous run while its handshake returns to idle.
static int start_unit(uint32_t control_address, uint32_t control, uint32_t status_address, uint32_t refused)
{
  for (int attempt = 0; attempt < START_ATTEMPTS; attempt++) {
    reg_write(control_address, control);
    if (!(reg_read(status_address) & refused))
      return OK;
    TRY(service());
  }
  return ABORT_TIMEOUT;
}

// observation select and aligner

int hw_select(int antenna)
{
  if (selected == antenna)
    return OK;
  hw_control(CONTROL_OBS_SELECT, antenna ? CONTROL_OBS_SELECT : 0u);
  selected = antenna;
  quiet();
  return OK;
}

void hw_write_alignment(int antenna, const struct setting *setting)
{
  reg_write(REG_ALIGN_DELAY(antenna), ((uint32_t)setting->delay & ALIGN_DELAY_MASK) |
                                          (((uint32_t)setting->fraction & ALIGN_FRACTION_MASK) << ALIGN_FRACTION_SHIFT));
  reg_write(REG_ALIGN_GAIN_I(antenna), (uint32_t)setting->gain_i & ALIGN_GAIN_MASK);
  reg_write(REG_ALIGN_GAIN_Q(antenna), (uint32_t)setting->gain_q & ALIGN_GAIN_MASK);
  fw.antenna[antenna].hardware = *setting;
  if (antenna == selected)
    quiet();
}

// ALIGN_* as the host wrote them, gains sign-extended from 18 bits
void hw_read_alignment(int antenna, struct setting *setting)
{
  uint32_t delay = reg_read(REG_ALIGN_DELAY(antenna));
  setting->delay = (int32_t)(delay & ALIGN_DELAY_MASK);
  setting->fraction = (int32_t)((delay >> ALIGN_FRACTION_SHIFT) & ALIGN_FRACTION_MASK);
  setting->gain_i = (int32_t)(reg_read(REG_ALIGN_GAIN_I(antenna)) << 14) >> 14;
  setting->gain_q = (int32_t)(reg_read(REG_ALIGN_GAIN_Q(antenna)) << 14) >> 14;
}

// capture

int hw_capture_start(int half)
{
  TRY(wait_idle(REG_CAPTURE_STATUS, CAPTURE_BUSY, CAPTURE_LIMIT));
  TRY(wait_quiet());
  uint32_t control = CAPTURE_START | ((uint32_t)half << CAPTURE_HALF_SHIFT) | ((uint32_t)half << CAPTURE_READ_HALF_SHIFT);
  return start_unit(REG_CAPTURE_CONTROL, control, REG_CAPTURE_STATUS, CAPTURE_REFUSED);
}

int hw_capture_finish(int *valid)
{
  uint32_t status;
  TRY(poll_unit(REG_CAPTURE_STATUS, CAPTURE_BUSY, CAPTURE_DONE | CAPTURE_FAILED, CAPTURE_LIMIT, &status));
  *valid = (status & CAPTURE_DONE) != 0;
  return OK;
}

// covariance array

int hw_array_start(int half, int antenna, uint32_t mode)
{
  uint32_t control = COV_START | ((uint32_t)half << COV_HALF_SHIFT) | ((uint32_t)antenna << COV_ANTENNA_SHIFT) |
                     (mode << COV_MODE_SHIFT);
  return start_unit(REG_COV_CONTROL, control, REG_COV_STATUS, COV_REFUSED);
}

int hw_array_finish(void)
{
  uint32_t status;
  return poll_unit(REG_COV_STATUS, COV_BUSY, COV_DONE, ARRAY_LIMIT, &status);
}

int hw_array(int half, int antenna, uint32_t mode)
{
  TRY(hw_array_start(half, antenna, mode));
  return hw_array_finish();
}

static void read_result(wide *r, uint32_t index, uint32_t word)
{
  uint32_t low = reg_read(REG_COV_RESULT(index, word));
  uint32_t high = reg_read(REG_COV_RESULT(index, word + 1));
  uint32_t top = reg_read(REG_COV_RESULT(index, word + 2));
  wide_result(r, low, high, top);
}

// A reset during the reads returns zeros, so the service check after them decides whether they count.
int hw_read_powers(struct powers *p)
{
  read_result(&p->sx, RESULT_SX, RESULT_WORD_RE);
  read_result(&p->se, RESULT_SE, RESULT_WORD_RE);
  read_result(&p->sy, RESULT_SY, RESULT_WORD_RE);
  read_result(&p->cxy_re, RESULT_CXY, RESULT_WORD_RE);
  read_result(&p->cxy_im, RESULT_CXY, RESULT_WORD_IM);
  return service();
}

int hw_read_correlation(wide *power, wide *feedback)
{
  for (uint32_t lag = 0; lag < MAX_LAG; lag++) {
    wide re, im;
    read_result(&re, RESULT_LAG(lag), RESULT_WORD_RE);
    read_result(&im, RESULT_LAG(lag), RESULT_WORD_IM);
    wide_mul(&re, &re, &re);
    wide_mul(&im, &im, &im);
    wide_add(&power[lag], &re, &im);
  }
  read_result(feedback, RESULT_FEEDBACK, RESULT_WORD_RE);
  return service();
}

// interleaved meter

int hw_meter_start(int antenna)
{
  uint32_t control = METER_START | ((uint32_t)antenna << METER_ANTENNA_SHIFT);
  return start_unit(REG_METER_CONTROL, control, REG_METER_STATUS, METER_REFUSED);
}

int hw_meter_finish(int *done)
{
  uint32_t status;
  TRY(poll_unit(REG_METER_STATUS, METER_BUSY, METER_DONE | METER_FAILED, METER_LIMIT, &status));
  *done = (status & METER_DONE) != 0;
  return OK;
}

// The meter's results by physical bank, into the accepted [0] and new [1] entries.
int hw_read_meter(int new_bank, struct meter *m)
{
  for (int entry = 0; entry < 2; entry++) {
    uint32_t bank = (uint32_t)(entry ? new_bank : !new_bank);
    for (uint32_t bin = 0; bin < METER_BINS; bin++) {
      m->se_low[entry][bin] = reg_read(REG_METER_RESULT(bank, bin, METER_WORD_SE_LOW));
      m->se_high[entry][bin] = reg_read(REG_METER_RESULT(bank, bin, METER_WORD_SE_HIGH));
      m->count[entry][bin] = reg_read(REG_METER_RESULT(bank, bin, METER_WORD_COUNT));
    }
  }
  return service();
}

// solver and generator

int hw_solve(int antenna, int32_t lambda_log2, int32_t step_shift, uint32_t *flag)
{
  uint32_t control = SOLVER_START | ((uint32_t)antenna << SOLVER_ANTENNA_SHIFT) |
                     (((uint32_t)lambda_log2 & SOLVER_LAMBDA_MASK) << SOLVER_LAMBDA_SHIFT) |
                     (((uint32_t)step_shift & SOLVER_STEP_SHIFT_MASK) << SOLVER_STEP_SHIFT_SHIFT);
  uint32_t status;
  TRY(start_unit(REG_SOLVER_CONTROL, control, REG_SOLVER_STATUS, SOLVER_REFUSED));
  TRY(poll_unit(REG_SOLVER_STATUS, SOLVER_BUSY, SOLVER_DONE, SOLVER_LIMIT, &status));
  *flag = (status >> SOLVER_FLAG_SHIFT) & SOLVER_FLAG_MASK;
  reg_write(REG_FW_GLOBAL(3), reg_read(REG_SOLVER_CYCLES));
  return OK;
}

int hw_generate(int antenna, int *refused)
{
  uint32_t status;
  TRY(wait_idle(REG_GENERATOR, GENERATOR_BUSY, GENERATOR_LIMIT));
  reg_write(REG_GENERATOR, GENERATOR_START | ((uint32_t)antenna << GENERATOR_ANTENNA_SHIFT));
  TRY(poll_unit(REG_GENERATOR, GENERATOR_BUSY, GENERATOR_DONE, GENERATOR_LIMIT, &status));
  *refused = (status & GENERATOR_REFUSED) != 0;
  return OK;
}

// banks

int hw_bank(int antenna)
{
  return (reg_read(REG_BANK) >> antenna) & 1u;
}

int hw_accepted(int antenna)
{
  return (reg_read(REG_ACCEPTED) >> antenna) & 1u;
}

void hw_set_accepted(int antenna)
{
  uint32_t bank = reg_read(REG_BANK);
  uint32_t accepted = reg_read(REG_ACCEPTED);
  uint32_t bit = 1u << antenna;
  reg_write(REG_ACCEPTED, (accepted & ~bit) | (bank & bit));
}

// A swap is refused while the generator writes that antenna's shadow bank, and one that lands in an
// adaptation-domain reset may be lost, so BANK is read back.
int hw_swap(int antenna)
{
  int before = hw_bank(antenna);
  TRY(wait_idle(REG_GENERATOR, GENERATOR_BUSY, GENERATOR_LIMIT));
  reg_write(REG_SWAP, 1u << antenna);
  if (antenna == selected)
    quiet();
  if (hw_bank(antenna) == before)
    return ABORT_RESET;
  return OK;
}

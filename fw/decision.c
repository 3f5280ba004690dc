// Capture judgement, drive comparison, rollback margin and the aligner estimate from the array's sums
#include "firmware.h"

// a * scale compared with b * other
static int compare_scaled(const wide *a, int32_t scale, const wide *b, int32_t other)
{
  wide left, right;
  wide_mul_int(&left, a, scale);
  wide_mul_int(&right, b, other);
  return wide_compare(&left, &right);
}

static int below_power(const wide *a, int exponent)
{
  wide floor;
  wide_set_power(&floor, exponent);
  return wide_compare(a, &floor) < 0;
}

enum power_failure power_check(const struct powers *p)
{
  if (below_power(&p->sy, SY_FLOOR_LOG2))
    return SY_FLOOR;

  wide magnitude, imaginary, square, absolute;
  wide_mul(&magnitude, &p->cxy_re, &p->cxy_re);
  wide_mul(&imaginary, &p->cxy_im, &p->cxy_im);
  wide_add(&magnitude, &magnitude, &imaginary);
  wide_mul(&square, &p->sx, &p->sx);
  if (compare_scaled(&square, GAIN_LOW, &magnitude, 1) > 0 || compare_scaled(&magnitude, 1, &square, GAIN_HIGH) > 0)
    return GAIN_WINDOW;

  wide_abs(&absolute, &p->cxy_im);
  if (compare_scaled(&absolute, PHASE_DENOMINATOR, &p->cxy_re, PHASE_NUMERATOR) > 0)
    return PHASE_WINDOW;
  return PASS;
}

// Two drive powers, each summed over a sample count, agree within high / low.
int same_drive(const wide *first_power, int32_t first_count, const wide *second_power, int32_t second_count,
               int32_t high, int32_t low)
{
  wide a, b;
  wide_mul_int(&a, first_power, second_count);
  wide_mul_int(&b, second_power, first_count);
  return compare_scaled(&a, low, &b, high) <= 0 && compare_scaled(&b, low, &a, high) <= 0;
}

// Se/Sx of the new tables at most the rollback margin above that of the accepted tables.
int within_margin(const wide *sx_new, const wide *se_new, const wide *sx_old, const wide *se_old)
{
  wide left, right;
  wide_mul(&left, se_new, sx_old);
  wide_mul(&right, se_old, sx_new);
  return compare_scaled(&left, MARGIN_LOW, &right, MARGIN_HIGH) <= 0;
}

// Delay and phase from |c(l)|^2 of a probe capture. The array sums y = 4 y_obs, so every power here is 16 times
// that of the model's estimate_delay, which moves the feedback floor and leaves every other decision alone.
int estimate_delay(const wide *power, const wide *feedback, int32_t *delay, int32_t *fraction)
{
  if (below_power(feedback, FEEDBACK_FLOOR_LOG2))
    return REFUSAL_FEEDBACK_FLOOR;

  int peak = 0;
  for (int lag = 1; lag < MAX_LAG; lag++)
    if (wide_compare(&power[lag], &power[peak]) > 0)
      peak = lag;

  wide far_sum;
  int32_t far_count = 0;
  wide_set(&far_sum, 0);
  for (int lag = 0; lag < MAX_LAG; lag++) {
    int distance = lag > peak ? lag - peak : peak - lag;
    if (distance > PEAK_GUARD) {
      wide_add(&far_sum, &far_sum, &power[lag]);
      far_count++;
    }
  }
  if (wide_sign(&power[peak]) == 0 || compare_scaled(&power[peak], far_count, &far_sum, PEAK_TO_FLOOR) < 0)
    return REFUSAL_PEAK_FLOOR;

  if (peak == 0 || peak == MAX_LAG - 1)
    return REFUSAL_DELAY_RANGE;

  // numerator 32 (after - before) and denominator 2 (2 centre - before - after), the latter positive
  wide numerator, denominator, twice_centre;
  wide_sub(&numerator, &power[peak + 1], &power[peak - 1]);
  wide_mul_int(&numerator, &numerator, PHASES);
  wide_mul_int(&twice_centre, &power[peak], 2);
  wide_sub(&denominator, &twice_centre, &power[peak - 1]);
  wide_sub(&denominator, &denominator, &power[peak + 1]);
  wide_mul_int(&denominator, &denominator, 2);
  if (wide_sign(&denominator) <= 0)
    return REFUSAL_DELAY_RANGE;

  // The offset lies within +-16 because the centre is the largest of the three.
  wide offset, twice_denominator;
  wide_mul_int(&offset, &numerator, 2);
  wide_add(&offset, &offset, &denominator);
  wide_mul_int(&twice_denominator, &denominator, 2);
  wide_floor_div(&offset, &offset, &twice_denominator);
  int32_t total = PHASES * peak + (int32_t)offset.w[0];
  int32_t found = -((-total) >> 5);
  if (found < 0 || found > MAX_LAG - 1)
    return REFUSAL_DELAY_RANGE;
  *delay = found;
  *fraction = PHASES * found - total;
  return REFUSAL_NONE;
}

// Least-squares gain from the power rows of a capture with unity gain, rounded half up to Q3.15.
int estimate_gain(const wide *sy, const wide *cxy_re, const wide *cxy_im, int32_t *gain_i, int32_t *gain_q)
{
  if (wide_sign(sy) == 0)
    return REFUSAL_FEEDBACK_FLOOR;
  wide twice, value[2], gain[2];
  wide_mul_int(&twice, sy, 2);
  value[0] = *cxy_re;
  wide_neg(&value[1], cxy_im);
  for (int part = 0; part < 2; part++) {
    wide_mul_int(&gain[part], &value[part], 2 * 4 * GAIN_ONE);
    wide_add(&gain[part], &gain[part], sy);
    wide_floor_div(&gain[part], &gain[part], &twice);
    if (!wide_fits(&gain[part], 18))
      return REFUSAL_GAIN_SATURATED;
  }
  *gain_i = (int32_t)gain[0].w[0];
  *gain_q = (int32_t)gain[1].w[0];
  return REFUSAL_NONE;
}

// Restoring division of high:low by count in place. The remainder stays below 2 count, so count must be below
// 2^31; the meter's counts are below 2^19. A dividend below 2^32 needs only the steps of its low word.
static void divide(uint32_t *high, uint32_t *low, uint32_t count)
{
  uint32_t rest = 0;
  int bit = 0;
  if (!*high) {
    *high = *low;
    *low = 0;
    bit = 32;
  }
  for (; bit < 64; bit++) {
    rest = (rest << 1) | (*high >> 31);
    *high = (*high << 1) | (*low >> 31);
    *low <<= 1;
    if (rest >= count) {
      rest -= count;
      *low |= 1;
    }
  }
}

// Each bank's mean Se per pair in a bin, weighted by the pooled count of the bin, over the bins that both banks
// saw. The new tables pass when their power is at most the meter margin above the accepted tables'. ratio gets
// 128 P_new / P_old, at most 255.
int meter_accepts(const struct meter *m, uint32_t *ratio)
{
  wide power[2];
  wide_set(&power[0], 0);
  wide_set(&power[1], 0);
  for (int bin = 0; bin < METER_BINS; bin++) {
    uint32_t pooled = m->count[0][bin] + m->count[1][bin];
    if (!m->count[0][bin] || !m->count[1][bin])
      continue;
    for (int bank = 0; bank < 2; bank++) {
      wide term;
      wide_set(&term, 0);
      term.w[0] = m->se_low[bank][bin];
      term.w[1] = m->se_high[bank][bin];
      divide(&term.w[1], &term.w[0], m->count[bank][bin]);
      wide_mul_int(&term, &term, (int32_t)pooled);
      wide_add(&power[bank], &power[bank], &term);
    }
  }

  wide scaled;
  *ratio = 255;
  if (wide_sign(&power[0]) > 0) {
    wide_mul_int(&scaled, &power[1], METER_RATIO_ONE);
    wide_floor_div(&scaled, &scaled, &power[0]);
    if (scaled.w[0] < 255 && !scaled.w[1])
      *ratio = scaled.w[0];
  }
  return compare_scaled(&power[1], METER_MARGIN_LOW, &power[0], METER_MARGIN_HIGH) <= 0;
}

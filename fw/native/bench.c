// The arithmetic of an aligner estimate, a capture judgement and a meter decision on fixed inputs, for the
// instruction counts of fw/native/count.py. The same file built natively prints the results for comparison.
#include <stdint.h>
#include "../firmware.h"
#include "bench_input.h"

#ifdef FW_NATIVE
#include <stdio.h>
#define MARK(n) ((void)(n))
#else
#define MARK(n) (*(volatile uint32_t *)0x00020010u = (n))
#endif

int32_t results[9];

static void load(wide *r, const uint32_t *word)
{
  wide_result(r, word[0], word[1], word[2]);
}

int main(void)
{
  wide power[MAX_LAG], feedback, re, im;
  struct powers p;
  struct meter m;
  int32_t delay = 0, fraction = 0, gain_i = 0, gain_q = 0;
  uint32_t ratio = 0;

  MARK(1);
  for (int lag = 0; lag < MAX_LAG; lag++) {
    load(&re, correlation[lag][0]);
    load(&im, correlation[lag][1]);
    wide_mul(&re, &re, &re);
    wide_mul(&im, &im, &im);
    wide_add(&power[lag], &re, &im);
  }
  load(&feedback, feedback_words);
  MARK(2);
  results[0] = estimate_delay(power, &feedback, &delay, &fraction);
  MARK(3);
  load(&p.sx, power_words[0]);
  load(&p.se, power_words[1]);
  load(&p.sy, power_words[2]);
  load(&p.cxy_re, power_words[3]);
  load(&p.cxy_im, power_words[4]);
  results[1] = estimate_gain(&p.sy, &p.cxy_re, &p.cxy_im, &gain_i, &gain_q);
  MARK(4);
  results[2] = power_check(&p);
  MARK(5);
  for (int bank = 0; bank < 2; bank++)
    for (int bin = 0; bin < METER_BINS; bin++) {
      m.se_low[bank][bin] = meter_words[bank][bin][0];
      m.se_high[bank][bin] = meter_words[bank][bin][1];
      m.count[bank][bin] = meter_words[bank][bin][2];
    }
  results[3] = meter_accepts(&m, &ratio);
  MARK(6);
  results[4] = delay;
  results[5] = fraction;
  results[6] = gain_i;
  results[7] = gain_q;
  results[8] = (int32_t)ratio;
#ifdef FW_NATIVE
  for (int k = 0; k < 9; k++)
    printf("%d\n", results[k]);
#endif
  return 0;
}

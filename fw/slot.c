// Adaptation slot: estimate, capture, rollback check, accumulate, solve, step and the feedback freeze
#include "firmware.h"
#include "hal.h"
#include "hardware.h"

struct firmware fw;

// The capture of an antenna's next slot can run while the other antenna is accumulated. It is taken only when
// that slot is sure to begin with a capture of the active tables at the current alignment (no freeze and no
// estimate due), so it is the capture the slot would take itself.
enum { PREFETCH_NONE, PREFETCH_RUNNING, PREFETCH_DONE };

static struct {
  int state;
  int antenna;
  int half;
  int valid;
} prefetch;

static int last_half;

// captures of the running slot, not counting the one taken ahead, and the half of the last check pair's
// new-tables capture
static int slot_captures;
static int check_half;

struct pair {
  struct powers fresh;
  struct powers accepted;
};

static const struct setting unity = {0, 0, GAIN_ONE, 0};

static struct meter meter;
static int metering;

// runs once after each start, so compiled for size
void firmware_init(void)
{
  uint32_t config = reg_read(REG_FW_CONFIG);
  fw.pair_check = (config & FW_CONFIG_PAIR_CHECK) != 0;
  for (int a = 0; a < ANTENNAS; a++) {
    struct antenna_state *s = &fw.antenna[a];
    s->lambda_log2 = LAMBDA_FLOOR_LOG2;
    s->estimate_due = !(config & FW_CONFIG_ALIGNER_GIVEN);
    s->alignment = unity;
    if (!s->estimate_due)
      hw_read_alignment(a, &s->alignment);
    s->hardware = s->alignment;
  }
}

static void finish(int antenna, int code, int detail)
{
  status_event(antenna, code, detail);
  fw.antenna[antenna].outcome = (uint32_t)code | ((uint32_t)detail << 8);
}

// capture

void discard_prefetch(void)
{
  prefetch.state = PREFETCH_NONE;
}

static int pick_half(void)
{
  int half = prefetch.state != PREFETCH_NONE ? !prefetch.half : !last_half;
  last_half = half;
  return half;
}

static int finish_prefetch(void)
{
  if (prefetch.state == PREFETCH_RUNNING) {
    TRY(hw_capture_finish(&prefetch.valid));
    prefetch.state = PREFETCH_DONE;
  }
  return OK;
}

static int start_prefetch(int antenna)
{
  if (fw.frozen || fw.antenna[antenna].estimate_due || prefetch.state != PREFETCH_NONE)
    return OK;
  TRY(hw_select(antenna));
  int half = pick_half();
  TRY(hw_capture_start(half));
  prefetch.state = PREFETCH_RUNNING;
  prefetch.antenna = antenna;
  prefetch.half = half;
  return OK;
}

// 8,192 valid samples of the antenna with its active tables and the aligner setting in place, or none (*valid 0)
// when the capture misses its deadline.
static int capture(int antenna, int *half, int *valid)
{
  if (prefetch.state != PREFETCH_NONE && prefetch.antenna == antenna) {
    TRY(finish_prefetch());
    *half = prefetch.half;
    *valid = prefetch.valid;
    last_half = prefetch.half;
    prefetch.state = PREFETCH_NONE;
    return OK;
  }
  TRY(finish_prefetch());
  TRY(hw_select(antenna));
  *half = pick_half();
  slot_captures++;
  TRY(hw_capture_start(*half));
  return hw_capture_finish(valid);
}

static int measure(int antenna, int half, uint32_t mode, struct powers *p)
{
  TRY(hw_array(half, antenna, mode));
  return hw_read_powers(p);
}

// aligner estimate

static int estimate_steps(int antenna, struct setting *trial, int *refusal)
{
  int half, valid;
  struct powers p;

  *trial = unity;
  *refusal = REFUSAL_NO_CAPTURE;
  hw_write_alignment(antenna, trial);
  TRY(capture(antenna, &half, &valid));
  if (valid) {
    wide power[MAX_LAG];
    wide feedback;
    TRY(hw_array(half, antenna, COV_MODE_CORRELATION));
    TRY(hw_read_correlation(power, &feedback));
    *refusal = estimate_delay(power, &feedback, &trial->delay, &trial->fraction);
  }
  if (*refusal != REFUSAL_NONE)
    return OK;

  hw_write_alignment(antenna, trial);
  TRY(capture(antenna, &half, &valid));
  *refusal = REFUSAL_NO_CAPTURE;
  if (valid) {
    TRY(measure(antenna, half, COV_MODE_POWER, &p));
    *refusal = estimate_gain(&p.sy, &p.cxy_re, &p.cxy_im, &trial->gain_i, &trial->gain_q);
  }
  return OK;
}

// A refused or aborted estimate puts the previous setting back, so the aligner never keeps a trial setting.
static int estimate_alignment(int antenna, int *found)
{
  struct antenna_state *s = &fw.antenna[antenna];
  struct setting trial;
  int refusal;

  s->estimates++;
  s->gain_window_failures = 0;
  fw.stage = STAGE_ESTIMATE;
  int result = estimate_steps(antenna, &trial, &refusal);
  if (result != OK || refusal != REFUSAL_NONE) {
    hw_write_alignment(antenna, &s->alignment);
    if (result != OK)
      return result;
    s->estimate_due = 1;
    s->refusal = refusal;
    *found = 0;
    return OK;
  }
  hw_write_alignment(antenna, &trial);
  s->alignment = trial;
  s->estimate_due = 0;
  s->refusal = REFUSAL_NONE;
  *found = 1;
  return OK;
}

static int realign(int antenna, int *found)
{
  struct antenna_state *s = &fw.antenna[antenna];
  s->realignments++;
  TRY(estimate_alignment(antenna, found));
  if (*found)
    status_event(antenna, EVENT_ALIGNER_ESTIMATED, 0);
  else
    status_event(antenna, EVENT_NO_ALIGNMENT, s->refusal);
  return OK;
}

// rollback check

static int check_pair(int antenna, struct pair *pair, int *result)
{
  struct antenna_state *s = &fw.antenna[antenna];
  int outcome = CHECK_DEFER;
  int half, valid;

  for (int attempt = 0; attempt < CHECK_ATTEMPTS; attempt++) {
    // An attempt takes up to two captures, and a check at most CHECK_CAPTURES of its slot's own, so that its
    // slot fits under TDD gaps.
    if (slot_captures > CHECK_CAPTURES - 2)
      break;
    fw.stage = STAGE_CHECK;
    TRY(capture(antenna, &half, &valid));
    if (!valid) {
      *result = CHECK_NO_CAPTURE;
      return OK;
    }
    int fresh_half = half;
    TRY(measure(antenna, half, COV_MODE_POWER, &pair->fresh));
    enum power_failure failed_new = power_check(&pair->fresh);
    if (failed_new == PASS && s->deferred < DEFERRALS &&
        !same_drive(&pair->fresh.sx, SUMMED_SAMPLES, &s->fit_power, s->fit_count, LEVEL_MATCH_HIGH, LEVEL_MATCH_LOW)) {
      status_event(antenna, EVENT_LEVEL_MISMATCH, 0);
      continue;
    }

    fw.stage = STAGE_CHECK_SWAP;
    TRY(hw_swap(antenna));
    fw.stage = STAGE_CHECK_ACCEPTED_CAPTURE;
    TRY(capture(antenna, &half, &valid));
    fw.stage = STAGE_CHECK_SWAP_BACK;
    TRY(hw_swap(antenna));
    if (!valid) {
      *result = CHECK_NO_CAPTURE;
      return OK;
    }
    TRY(measure(antenna, half, COV_MODE_POWER, &pair->accepted));
    enum power_failure failed_old = power_check(&pair->accepted);
    if (failed_old != PASS) {
      status_event(antenna, EVENT_ACCEPTED_TABLES_FAIL, failed_old);
      outcome = CHECK_LOOP_MOVED;
      continue;
    }
    if (failed_new != PASS) {
      status_event(antenna, EVENT_NEW_TABLES_FAIL, failed_new);
      *result = CHECK_ROLLBACK;
      return OK;
    }
    if (!same_drive(&pair->fresh.sx, 1, &pair->accepted.sx, 1, DRIVE_MATCH_HIGH, DRIVE_MATCH_LOW)) {
      status_event(antenna, EVENT_DRIVE_MISMATCH, 0);
      if (outcome == CHECK_DEFER)
        outcome = CHECK_UNDECIDED;
      continue;
    }
    check_half = fresh_half;
    *result = CHECK_PAIR;
    return OK;
  }
  *result = outcome;
  return OK;
}

static int check(int antenna, int *decision)
{
  struct pair first, second;
  int result;

  TRY(check_pair(antenna, &first, &result));
  if (result != CHECK_PAIR) {
    *decision = result;
    return OK;
  }
  if (within_margin(&first.fresh.sx, &first.fresh.se, &first.accepted.sx, &first.accepted.se)) {
    *decision = CHECK_ACCEPT;
    return OK;
  }

  status_event(antenna, EVENT_CONFIRM, 0);
  TRY(check_pair(antenna, &second, &result));
  if (result != CHECK_PAIR) {
    *decision = result == CHECK_LOOP_MOVED ? CHECK_LOOP_MOVED : CHECK_ROLLBACK;
    return OK;
  }
  wide sx_new, se_new, sx_old, se_old;
  wide_add(&sx_new, &first.fresh.sx, &second.fresh.sx);
  wide_add(&se_new, &first.fresh.se, &second.fresh.se);
  wide_add(&sx_old, &first.accepted.sx, &second.accepted.sx);
  wide_add(&se_old, &first.accepted.se, &second.accepted.se);
  *decision = within_margin(&sx_new, &se_new, &sx_old, &se_old) ? CHECK_ACCEPT : CHECK_ROLLBACK;
  return OK;
}

// Rejected tables are marked before the swap back, so a swap lost to a reset is repeated at the next slot and
// rejected tables never stay active.
static int restore_accepted(int antenna)
{
  struct antenna_state *s = &fw.antenna[antenna];
  if (hw_bank(antenna) != hw_accepted(antenna)) {
    s->rejected = 1;
    TRY(hw_swap(antenna));
  }
  s->rejected = 0;
  return OK;
}

static int repair_banks(void)
{
  for (int a = 0; a < ANTENNAS; a++)
    if (fw.antenna[a].rejected)
      TRY(restore_accepted(a));
  return OK;
}

static int roll_back(int antenna, int cause)
{
  struct antenna_state *s = &fw.antenna[antenna];
  s->lambda_log2 = s->lambda_log2 + 1 > LAMBDA_CEILING_LOG2 ? LAMBDA_CEILING_LOG2 : s->lambda_log2 + 1;
  if (cause == CAUSE_ROLLBACK) {
    s->blamed++;
    if (s->blamed >= 2 && s->step_shift < STEP_SHIFT_LIMIT)
      s->step_shift++;
  }
  s->accepted_run = 0;
  s->deferred = 0;
  s->rollbacks++;
  fw.stage = STAGE_ROLLBACK;
  finish(antenna, EVENT_ROLLBACK, cause);
  TRY(restore_accepted(antenna));
  if (cause == CAUSE_LOOP_MOVED)
    s->estimate_due = 1;
  return OK;
}

static void accept(int antenna)
{
  struct antenna_state *s = &fw.antenna[antenna];
  hw_set_accepted(antenna);
  s->lambda_log2 = s->lambda_log2 - 1 < LAMBDA_FLOOR_LOG2 ? LAMBDA_FLOOR_LOG2 : s->lambda_log2 - 1;
  s->deferred = 0;
  s->blamed = 0;
  s->accepted_run++;
  if (s->accepted_run >= SHIFT_RECOVERY) {
    if (s->step_shift > 0)
      s->step_shift--;
    s->accepted_run = 0;
  }
  s->accepts++;
  status_event(antenna, EVENT_ACCEPT, 0);
}

// slot

// The pair check runs before the main capture. The interleaved meter runs on the traffic after it, together
// with the accumulation, and decides only once the main capture has passed its power checks.
static int pair_check(int antenna, int *ended)
{
  struct antenna_state *s = &fw.antenna[antenna];
  int decision;

  *ended = 1;
  fw.stage = STAGE_CHECK;
  TRY(check(antenna, &decision));
  switch (decision) {
  case CHECK_ROLLBACK:
    return roll_back(antenna, CAUSE_ROLLBACK);
  case CHECK_LOOP_MOVED:
    return roll_back(antenna, CAUSE_LOOP_MOVED);
  case CHECK_UNDECIDED:
    return roll_back(antenna, CAUSE_UNDECIDED);
  case CHECK_DEFER:
    s->deferred++;
    finish(antenna, EVENT_CHECK_DEFERRED, 0);
    return OK;
  case CHECK_ACCEPT:
    accept(antenna);
    // The accepted tables' new capture is the main capture. After a second capture of the slot's own the step
    // would not fit, and it waits for the antenna's next slot.
    if (slot_captures > STEP_CAPTURES) {
      s->outcome = EVENT_ACCEPT;
      return OK;
    }
    *ended = 0;
    return OK;
  default:
    finish(antenna, EVENT_CHECK_WITHOUT_CAPTURE, 0);
    return OK;
  }
}

static int run_slot(int antenna)
{
  struct antenna_state *s = &fw.antenna[antenna];
  int found, half, valid, refused, ended, metered = 0, accepts = 0;
  uint32_t flag, ratio = 0;
  struct powers p;

  // A slot that estimates does nothing else, so that it fits the slot.
  if (s->estimate_due) {
    TRY(realign(antenna, &found));
    s->outcome = found ? EVENT_ALIGNER_ESTIMATED : EVENT_NO_ALIGNMENT | ((uint32_t)s->refusal << 8);
    return OK;
  }

  int pending = hw_bank(antenna) != hw_accepted(antenna);
  if (pending && fw.pair_check) {
    TRY(pair_check(antenna, &ended));
    if (ended)
      return OK;
    pending = 0;
    half = last_half = check_half;
    valid = 1;
  } else {
    fw.stage = STAGE_CAPTURE;
    TRY(capture(antenna, &half, &valid));
  }
  if (!valid) {
    s->invalid++;
    finish(antenna, EVENT_NO_VALID_CAPTURE, 0);
    return OK;
  }

  // The observation select serves one antenna, so the other antenna's capture waits for the meter's end.
  fw.stage = STAGE_ACCUMULATE;
  TRY(hw_array_start(half, antenna, COV_MODE_FULL));
  if (pending) {
    fw.stage = STAGE_CHECK;
    TRY(hw_meter_start(antenna));
    metering = 1;
    TRY(hw_meter_finish(&metered));
    metering = 0;
  }
  TRY(start_prefetch(1 - antenna));
  if (metered) {
    TRY(hw_read_meter(hw_bank(antenna), &meter));
    accepts = meter_accepts(&meter, &ratio);
  }
  fw.stage = STAGE_ACCUMULATE;
  TRY(hw_array_finish());
  TRY(hw_read_powers(&p));
  s->last_sx = p.sx;
  s->last_se = p.se;
  enum power_failure failed = power_check(&p);
  if (failed == GAIN_WINDOW)
    s->gain_window_failures++;
  else if (failed == PASS)
    s->gain_window_failures = 0;
  if (failed != PASS) {
    int moved = failed == PHASE_WINDOW || s->gain_window_failures >= GAIN_WINDOW_REPEATS;
    s->invalid++;
    finish(antenna, EVENT_INVALID, failed);
    if (pending)
      return roll_back(antenna, moved ? CAUSE_LOOP_MOVED : CAUSE_UNDECIDED);
    s->estimate_due |= moved;
    return OK;
  }

  if (pending) {
    if (!metered) {
      finish(antenna, EVENT_CHECK_WITHOUT_CAPTURE, 0);
      return OK;
    }
    status_event(antenna, EVENT_METER, (int)ratio);
    if (!accepts)
      return roll_back(antenna, CAUSE_ROLLBACK);
    accept(antenna);
  }

  fw.stage = STAGE_SOLVE;
  TRY(hw_solve(antenna, s->lambda_log2, s->step_shift, &flag));
  if (flag != SOLVER_FLAG_NONE) {
    s->rank_flags++;
    finish(antenna, EVENT_RANK_FLAG, (int)flag);
    return OK;
  }

  fw.stage = STAGE_GENERATE;
  TRY(hw_generate(antenna, &refused));
  if (refused) {
    finish(antenna, EVENT_GENERATOR_REFUSED, 0);
    return OK;
  }

  fw.stage = STAGE_SWAP;
  TRY(hw_swap(antenna));
  s->fit_power = p.sx;
  s->fit_count = SUMMED_SAMPLES;
  s->deferred = 0;
  s->steps++;
  finish(antenna, EVENT_STEP, 0);
  return OK;
}

// A meter left running would keep both banks in the actuator and refuse the swap back to the accepted bank. An
// array run left running would go on reading a capture that the slot no longer uses.
static void aborted(int antenna, int result)
{
  discard_prefetch();
  if (metering && result != ABORT_RESET)
    reg_write(REG_METER_CONTROL, METER_ABORT);
  metering = 0;
  if (result != ABORT_RESET)
    reg_write(REG_COV_CONTROL, COV_ABORT);
  if (result == ABORT_FEEDBACK) {
    feedback_lost(fw.stage);
    fw.antenna[antenna].outcome = EVENT_FEEDBACK_LOST | ((uint32_t)fw.stage << 8);
  } else if (result == ABORT_RESET) {
    fw.resets++;
    finish(antenna, EVENT_RESET, fw.stage);
  } else {
    finish(antenna, EVENT_TIMEOUT, fw.stage);
  }
}

void slot(int antenna)
{
  struct antenna_state *s = &fw.antenna[antenna];
  uint64_t start = cycles();

  fw.current_slot_antenna = antenna;
  slot_captures = 0;
  s->slots++;
  s->outcome = EVENT_NONE;
  int result = OK;
  fw.stage = STAGE_IDLE;
  if (reg_read(REG_STATUS) & STATUS_ADAPT_IN_RESET) {
    result = ABORT_RESET;
  } else {
    reg_write(REG_CAPTURE_FLOOR, WINDOW_FLOOR);
    reg_write(REG_CAPTURE_DEADLINE, CAPTURE_DEADLINE);
    reg_write(REG_METER_DEADLINE, METER_DEADLINE);
    result = repair_banks();
  }

  if (result == OK && fw.frozen)
    finish(antenna, EVENT_FROZEN, 0);
  else if (result == OK)
    result = run_slot(antenna);
  if (result != OK)
    aborted(antenna, result);

  s->duration = (uint32_t)(cycles() - start);
  status_antenna(antenna);
}

// feedback link

static __attribute__((noinline)) void status_both(void)
{
  for (int a = 0; a < ANTENNAS; a++)
    status_antenna(a);
}

void feedback_lost(int stage)
{
  fw.frozen = 1;
  watch.feedback = 0;
  fw.feedback_losses++;
  discard_prefetch();
  status_event(fw.current_slot_antenna, EVENT_FEEDBACK_LOST, stage);
  for (int a = 0; a < ANTENNAS; a++) {
    fw.antenna[a].estimate_due = 1;
    restore_accepted(a);
  }
  status_both();
}

// Both estimates are due since the loss, and each antenna makes its own in its next slot, because two estimates
// do not fit one slot.
void feedback_restored(void)
{
  fw.frozen = 0;
  watch.feedback = 1;
  status_event(fw.current_slot_antenna, EVENT_FEEDBACK_RESTORED, 0);
  status_both();
}

// Slot state, thresholds and the codes that the firmware reports
#ifndef FIRMWARE_H
#define FIRMWARE_H

#include <stdint.h>
#include "wide.h"

#define FIRMWARE_VERSION 0x03000000u
#define ANTENNAS 2

// thresholds of model/dpd/firmware.py
#define WINDOW_FLOOR          (1u << 25)
#define CAPTURE_DEADLINE      552960u
#define SUMMED_SAMPLES        8185
#define SY_FLOOR_LOG2         33
#define GAIN_LOW              8
#define GAIN_HIGH             32
#define PHASE_NUMERATOR       1
#define PHASE_DENOMINATOR     1
#define DRIVE_MATCH_HIGH      1122
#define DRIVE_MATCH_LOW       1000
#define LEVEL_MATCH_HIGH      1122
#define LEVEL_MATCH_LOW       1000
#define DEFERRALS             2
#define MARGIN_HIGH           1585
#define MARGIN_LOW            1000
#define LAMBDA_FLOOR_LOG2     (-16)
#define LAMBDA_CEILING_LOG2   0
#define CHECK_ATTEMPTS        2
#define CHECK_CAPTURES        4
#define STEP_CAPTURES         1
#define GAIN_WINDOW_REPEATS   2
#define STEP_SHIFT_LIMIT      4
#define SHIFT_RECOVERY        8

// interleaved meter
#define METER_MARGIN_HIGH     1023
#define METER_MARGIN_LOW      1000
#define METER_DEADLINE        1382400u
#define METER_BINS            16
#define METER_RATIO_ONE       128

// aligner estimate
#define MAX_LAG               64
#define PHASES                32
#define GAIN_ONE              32768
#define FEEDBACK_FLOOR_LOG2   32
#define PEAK_TO_FLOOR         16
#define PEAK_GUARD            8

// aborts of a slot
#define OK             0
#define ABORT_RESET    1
#define ABORT_FEEDBACK 2
#define ABORT_TIMEOUT  3

#define TRY(call)                   \
  do {                              \
    int result_ = (call);           \
    if (result_ != OK)              \
      return result_;               \
  } while (0)

// slot outcomes (1 to 15) and the events inside a slot (16 and up)
enum event {
  EVENT_NONE = 0,
  EVENT_STEP = 1,
  EVENT_FROZEN = 2,
  EVENT_NO_ALIGNMENT = 3,
  EVENT_CHECK_DEFERRED = 4,
  EVENT_CHECK_WITHOUT_CAPTURE = 5,
  EVENT_ROLLBACK = 6,
  EVENT_NO_VALID_CAPTURE = 7,
  EVENT_INVALID = 8,
  EVENT_RANK_FLAG = 9,
  EVENT_RESET = 10,
  EVENT_FEEDBACK_LOST = 11,
  EVENT_GENERATOR_REFUSED = 12,
  EVENT_TIMEOUT = 13,
  EVENT_ALIGNER_ESTIMATED = 16,
  EVENT_ACCEPT = 17,
  EVENT_LEVEL_MISMATCH = 18,
  EVENT_CONFIRM = 19,
  EVENT_ACCEPTED_TABLES_FAIL = 20,
  EVENT_NEW_TABLES_FAIL = 21,
  EVENT_DRIVE_MISMATCH = 22,
  EVENT_FEEDBACK_RESTORED = 23,
  EVENT_METER = 24,
};

// power_check results, the detail of EVENT_INVALID and the table failures
enum power_failure { PASS = 0, SY_FLOOR = 2, GAIN_WINDOW = 3, PHASE_WINDOW = 4 };

// rollback causes, the detail of EVENT_ROLLBACK
enum rollback_cause { CAUSE_ROLLBACK = 0, CAUSE_LOOP_MOVED = 1, CAUSE_UNDECIDED = 2 };

// estimate refusals, the detail of EVENT_NO_ALIGNMENT
enum refusal {
  REFUSAL_NONE = 0,
  REFUSAL_NO_CAPTURE = 1,
  REFUSAL_FEEDBACK_FLOOR = 2,
  REFUSAL_PEAK_FLOOR = 3,
  REFUSAL_DELAY_RANGE = 4,
  REFUSAL_GAIN_SATURATED = 5,
};

// slot stages, the detail of EVENT_RESET, EVENT_FEEDBACK_LOST and EVENT_TIMEOUT (0 to 8 as STAGES)
enum stage {
  STAGE_CHECK = 0,
  STAGE_CHECK_SWAP = 1,
  STAGE_CHECK_ACCEPTED_CAPTURE = 2,
  STAGE_CHECK_SWAP_BACK = 3,
  STAGE_CAPTURE = 4,
  STAGE_ACCUMULATE = 5,
  STAGE_SOLVE = 6,
  STAGE_GENERATE = 7,
  STAGE_SWAP = 8,
  STAGE_ESTIMATE = 9,
  STAGE_IDLE = 10,
  STAGE_ROLLBACK = 11,
};

// check and check_pair results
enum check_result {
  CHECK_ACCEPT,
  CHECK_ROLLBACK,
  CHECK_LOOP_MOVED,
  CHECK_UNDECIDED,
  CHECK_DEFER,
  CHECK_NO_CAPTURE,
  CHECK_PAIR,
};

struct powers {
  wide sx, se, sy, cxy_re, cxy_im;
};

// Se and pair count of each magnitude bin, for the accepted bank [0] and the new bank [1]
struct meter {
  uint32_t se_low[2][METER_BINS];
  uint32_t se_high[2][METER_BINS];
  uint32_t count[2][METER_BINS];
};

struct setting {
  int32_t delay, fraction, gain_i, gain_q;
};

struct antenna_state {
  int32_t lambda_log2;
  int32_t step_shift;
  int32_t blamed;
  int32_t accepted_run;
  int32_t deferred;
  int32_t gain_window_failures;
  wide fit_power;
  int32_t fit_count;
  int estimate_due;
  int refusal;
  int rejected;
  struct setting alignment;
  struct setting hardware;
  uint32_t slots, accepts, steps, rollbacks, rank_flags, invalid, realignments, estimates;
  wide last_sx, last_se;
  uint32_t outcome;
  uint32_t duration;
};

struct firmware {
  struct antenna_state antenna[ANTENNAS];
  int frozen;
  uint32_t slot_count;
  uint32_t event_count;
  uint32_t feedback_losses;
  uint32_t resets;
  uint32_t overruns;
  uint32_t bring_up;
  int current_slot_antenna;
  int stage;
  int pair_check;
};

extern struct firmware fw;

// decisions
enum power_failure power_check(const struct powers *p);
int same_drive(const wide *first_power, int32_t first_count, const wide *second_power, int32_t second_count,
               int32_t high, int32_t low);
int within_margin(const wide *sx_new, const wide *se_new, const wide *sx_old, const wide *se_old);
int estimate_delay(const wide *power, const wide *feedback, int32_t *delay, int32_t *fraction);
int estimate_gain(const wide *sy, const wide *cxy_re, const wide *cxy_im, int32_t *gain_i, int32_t *gain_q);
int meter_accepts(const struct meter *m, uint32_t *ratio);

// slots
void firmware_init(void);
void slot(int antenna);
void feedback_lost(int stage);
void feedback_restored(void);
void discard_prefetch(void);

// status window
void status_event(int antenna, int code, int detail);
void status_antenna(int antenna);
void status_global(void);

// bring-up and service
void bring_up(void);

#endif

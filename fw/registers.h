// Register map of the engine as the control processor sees it (interface version 0x02)
#ifndef REGISTERS_H
#define REGISTERS_H

// processor memory map
#define CPU_BUS_BASE           0x01000000u
#define CPU_COUNTER_LOW        0x00020000u
#define CPU_COUNTER_HIGH       0x00020004u

#define CTRL_CLOCK_HZ          46080000u
#define SLOT_CYCLES            921600u

// identification and control
#define REG_ID                 0x000000u
#define REG_RELEASE            0x000004u
#define REG_CONTROL            0x000008u
#define REG_DAC_ALIGNED        0x00000Cu
#define REG_RESET              0x000010u
#define REG_STATUS             0x000014u
#define REG_ALARM              0x000018u
#define REG_ALARM_MASK         0x00001Cu
#define REG_CPU_CONTROL        0x000020u
#define REG_CPU_STATUS         0x000024u
#define REG_CPU_PC             0x000028u
#define REG_FW_CONFIG          0x00002Cu

#define ID_VALUE               0x44504403u

#define CONTROL_PA_REQUEST     0x3u
#define CONTROL_ADAPT_ENABLE   (1u << 2)
#define CONTROL_OBS_SELECT     (1u << 3)
#define CONTROL_DAC_TRAIN      (1u << 4)

#define DAC_ALIGNED_BIT        (1u << 0)

#define RESET_BB               (1u << 0)
#define RESET_OBS              (1u << 1)
#define RESET_DAC              (1u << 2)
#define RESET_SAMPLE           (1u << 3)
#define RESET_ADAPT            (1u << 4)
#define RESET_OSC              (1u << 5)
#define RESET_CTRL             (1u << 8)

#define STATUS_PLL_LOCK        (1u << 0)
#define STATUS_BB_IN_RESET     (1u << 1)
#define STATUS_OBS_IN_RESET    (1u << 2)
#define STATUS_DAC_IN_RESET    (1u << 3)
#define STATUS_SAMPLE_IN_RESET (1u << 4)
#define STATUS_ADAPT_IN_RESET  (1u << 5)
#define STATUS_OSC_IN_RESET    (1u << 6)
#define STATUS_PROTECTION_SHIFT 7
#define STATUS_PROTECTION_MASK (3u << 7)
#define PROTECTION_RUNNING     2u
#define STATUS_PA_EN_SHIFT     9
#define STATUS_BANK_VALID_SHIFT 11
#define STATUS_DAC_TRAINING    (1u << 13)
#define STATUS_BB_ALIGNED      (1u << 14)
#define STATUS_OBS_ALIGNED     (1u << 15)
#define STATUS_OBS_TRAIN_REQUEST (1u << 16)
#define STATUS_FRAME_ALIGNED   (1u << 17)

#define ALARM_BB_LOST          (1u << 0)
#define ALARM_BB_MARGIN        (1u << 1)
#define ALARM_OBS_LOST         (1u << 9)
#define ALARM_OBS_MARGIN       (1u << 10)
#define ALARM_RESTART          (1u << 22)
#define ALARM_BUS_ERROR        (1u << 24)
#define ALARM_ACCESS_IN_RESET  (1u << 25)
#define ALARM_CAPTURE_FAILED   (1u << 28)
#define ALARM_SWAP_REFUSED     (1u << 29)

#define CPU_CONTROL_RUN        (1u << 0)

#define FW_CONFIG_ALIGNER_GIVEN (1u << 0)
#define FW_CONFIG_PAIR_CHECK   (1u << 1)

// links
#define REG_BB_RELEASE         0x000100u
#define REG_OBS_RELEASE        0x000104u
#define REG_BB_ARRIVAL         0x000108u
#define REG_OBS_ARRIVAL        0x00010Cu
#define RELEASE_PHASE_MASK     0x3u
#define RELEASE_OFFSET_SHIFT   2
#define ARRIVAL_PHASE_MASK     0x3u

// actuator layout, antenna a, branch b
#define REG_LAG(a, b)          (0x000200u + 32u * (a) + 4u * (b))

// banks, tables and generator
#define REG_BANK               0x000300u
#define REG_SWAP               0x000304u
#define REG_ACCEPTED           0x000308u
#define REG_TABLE_ADDR         0x000310u
#define REG_TABLE_DATA_I       0x000314u
#define REG_TABLE_DATA_Q       0x000318u
#define REG_TABLE_REFUSED      0x00031Cu
#define REG_COEFF_ADDR         0x000320u
#define REG_COEFF_DATA_I       0x000324u
#define REG_COEFF_DATA_Q       0x000328u
#define REG_GENERATOR          0x00032Cu

#define GENERATOR_START        (1u << 0)
#define GENERATOR_ANTENNA_SHIFT 1
#define GENERATOR_BUSY         (1u << 2)
#define GENERATOR_DONE         (1u << 3)
#define GENERATOR_REFUSED      (1u << 4)

// solver
#define REG_SOLVER_CONTROL     0x000330u
#define REG_SOLVER_STATUS      0x000334u
#define REG_SOLVER_CYCLES      0x000338u

#define SOLVER_START           (1u << 0)
#define SOLVER_ANTENNA_SHIFT   1
#define SOLVER_LAMBDA_SHIFT    8
#define SOLVER_LAMBDA_MASK     0x3Fu
#define SOLVER_STEP_SHIFT_SHIFT 16
#define SOLVER_STEP_SHIFT_MASK 0x7u
#define SOLVER_BUSY            (1u << 0)
#define SOLVER_DONE            (1u << 1)
#define SOLVER_FLAG_SHIFT      2
#define SOLVER_FLAG_MASK       0x3u
#define SOLVER_REFUSED         (1u << 4)
#define SOLVER_UNKNOWN_SHIFT   8
#define SOLVER_UNKNOWN_MASK    0x7Fu
#define SOLVER_EXPONENT_SHIFT  20

#define SOLVER_FLAG_NONE       0u
#define SOLVER_FLAG_ENERGY     1u
#define SOLVER_FLAG_UNDAMPED   2u
#define SOLVER_FLAG_DAMPED     3u

// capture
#define REG_CAPTURE_CONTROL    0x000400u
#define REG_CAPTURE_FLOOR      0x000404u
#define REG_CAPTURE_DEADLINE   0x000408u
#define REG_CAPTURE_STATUS     0x00040Cu

#define CAPTURE_START          (1u << 0)
#define CAPTURE_HALF_SHIFT     2
#define CAPTURE_READ_HALF_SHIFT 3
#define CAPTURE_BUSY           (1u << 0)
#define CAPTURE_BUSY_HALF      (1u << 1)
#define CAPTURE_DONE           (1u << 2)
#define CAPTURE_FAILED         (1u << 3)
#define CAPTURE_CAUSE_SHIFT    4
#define CAPTURE_CAUSE_MASK     0x3u
#define CAPTURE_REFUSED        (1u << 6)
#define CAPTURE_RETRIES_SHIFT  16

// interleaved meter
#define REG_METER_CONTROL      0x000410u
#define REG_METER_STATUS       0x000414u
#define REG_METER_DEADLINE     0x000418u

#define METER_START            (1u << 0)
#define METER_ANTENNA_SHIFT    1
#define METER_ABORT            (1u << 2)
#define METER_BUSY             (1u << 0)
#define METER_DONE             (1u << 1)
#define METER_FAILED           (1u << 2)
#define METER_REFUSED          (1u << 3)
#define METER_CAUSE_SHIFT      4
#define METER_CAUSE_MASK       0x3u
#define METER_INTERLEAVE       (1u << 6)

// covariance array
#define REG_COV_CONTROL        0x000500u
#define REG_COV_STATUS         0x000504u
#define REG_COV_CYCLES         0x000508u

#define COV_START              (1u << 0)
#define COV_HALF_SHIFT         1
#define COV_ANTENNA_SHIFT      2
#define COV_ABORT              (1u << 3)
#define COV_MODE_SHIFT         4
#define COV_MODE_FULL          0u
#define COV_MODE_POWER         1u
#define COV_MODE_CORRELATION   2u
#define COV_BUSY               (1u << 0)
#define COV_BUSY_HALF          (1u << 1)
#define COV_DONE               (1u << 2)
#define COV_REFUSED            (1u << 3)

// readback windows
#define REG_CAPTURE_X(n)       (0x100000u + 4u * (n))
#define REG_CAPTURE_Y(n, w)    (0x110000u + 8u * (n) + 4u * (w))
#define REG_COEFFICIENT(a, bank, u, w) (0x120000u + 0x400u * (a) + 0x200u * (bank) + 8u * (u) + 4u * (w))
#define REG_COV_RESULT(j, w)   (0x200000u + 32u * (j) + 4u * (w))
#define REG_METER_RESULT(p, j, w) (0x160000u + 0x100u * (p) + 0x10u * (j) + 4u * (w))

// result indices, 5 * row + lane
#define RESULT_SX              940u
#define RESULT_SE              945u
#define RESULT_SY              950u
#define RESULT_CXY             955u
#define RESULT_LAG(l)          (5u * (l))
#define RESULT_FEEDBACK        320u
#define RESULT_WORD_RE         0u
#define RESULT_WORD_IM         3u

// meter results, physical bank p and bin j
#define METER_WORD_SE_LOW      0u
#define METER_WORD_SE_HIGH     1u
#define METER_WORD_COUNT       2u

// converters
#define REG_SPI_CONTROL        0x000600u
#define REG_SPI_DATA           0x000604u
#define REG_CONVERTER          0x000608u

#define SPI_SELECT_DAC         (1u << 0)
#define SPI_SELECT_ADC         (1u << 1)
#define SPI_DIVIDER_SHIFT      8
#define SPI_BUSY               (1u << 31)
#define CONVERTER_DAC_RUN      (1u << 0)
#define CONVERTER_ADC_RUN      (1u << 1)

// converter registers, a transfer is {read, address[6:0]} then data
#define SPI_READ               0x80u
#define DAC_REG_ID             0x00u
#define DAC_REG_STATUS         0x01u
#define DAC_STATUS_ALIGNED     (1u << 0)
#define ADC_REG_ID             0x00u
#define ADC_REG_CONTROL        0x02u
#define ADC_CONTROL_TRAINING   (1u << 0)

// aligner, antenna a
#define REG_ALIGN_DELAY(a)     (0x000700u + 0x10u * (a))
#define REG_ALIGN_GAIN_I(a)    (0x000704u + 0x10u * (a))
#define REG_ALIGN_GAIN_Q(a)    (0x000708u + 0x10u * (a))
#define ALIGN_DELAY_MASK       0x7FFu
#define ALIGN_FRACTION_SHIFT   16
#define ALIGN_FRACTION_MASK    0x1Fu
#define ALIGN_GAIN_MASK        0x3FFFFu

#define REG_MUTE_COUNT         0x000800u

// firmware status window
#define REG_FW_ANTENNA(a, k)   (0x000A00u + 0x40u * (a) + 4u * (k))
#define REG_FW_GLOBAL(k)       (0x000A80u + 4u * (k))

#endif

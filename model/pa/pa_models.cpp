// Behavioural PA chains: DAC word, PA, coupler, loop delay, gain and phase, noisy ADC
#include "pa_models.h"

// Keep a*b+c as two roundings on every compiler and target, also inside the inlined std::complex operators, so
// that every build gives the same words.
#if defined(__clang__)
#pragma clang fp contract(off)
#elif defined(__GNUC__)
#pragma GCC optimize("fp-contract=off")
#endif

#include <cmath>
#include <complex>
#include <cstdint>
#include <cstring>
#include <limits>
#include <new>

namespace {

typedef std::complex<double> cplx;

const int HISTORY = 64;
const int DELAY_TAPS = 16;
const int DELAY_CENTRE = 7;
const double MIN_DELAY = DELAY_CENTRE;
const double MAX_DELAY = HISTORY - DELAY_TAPS;
const double PI = 3.14159265358979323846;

// Random numbers
struct xoshiro256 {
    uint64_t s[4];

    static uint64_t splitmix(uint64_t &x) {
        uint64_t z = (x += 0x9e3779b97f4a7c15ULL);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
        return z ^ (z >> 31);
    }

    void seed(uint64_t value) {
        for (int i = 0; i < 4; i++)
            s[i] = splitmix(value);
    }

    static uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }

    uint64_t next() {
        uint64_t result = rotl(s[1] * 5, 7) * 9;
        uint64_t t = s[1] << 17;
        s[2] ^= s[0];
        s[3] ^= s[1];
        s[1] ^= s[2];
        s[0] ^= s[3];
        s[2] ^= t;
        s[3] = rotl(s[3], 45);
        return result;
    }

    double uniform() { return (double)(next() >> 11) * (1.0 / 9007199254740992.0); }

    // Sum of twelve uniforms (Irwin-Hall) avoids libm, so the noise is the same on every platform.
    double gaussian() {
        double sum = 0.0;
        for (int i = 0; i < 12; i++)
            sum += uniform();
        return sum - 6.0;
    }
};

// Model coefficient tables
const cplx WH_INPUT[3] = {cplx(1.0, 0.0), cplx(0.20, -0.12), cplx(-0.06, 0.05)};
const cplx WH_OUTPUT[2] = {cplx(1.0, 0.0), cplx(-0.10, 0.07)};

const int MP_TAPS = 5;
const int MP_ORDERS = 4;
// Odd polynomial in |x|/saturation fitted to a Rapp curve (p = 1.5, level 0.85), rising over the whole DAC range
const cplx MP_STATIC[MP_ORDERS] = {cplx(1.0, 0.0), cplx(-0.3304, 0.40), cplx(0.0388, -0.12), cplx(0.0077, 0.0)};
const cplx MP_MEMORY[MP_ORDERS][MP_TAPS] = {
    {cplx(1.0, 0.0), cplx(0.12, -0.06), cplx(-0.05, 0.02), cplx(0.02, 0.0), cplx(0.0, -0.01)},
    {cplx(1.0, 0.0), cplx(0.35, 0.10), cplx(0.0, -0.15), cplx(0.08, 0.0), cplx(0.03, -0.02)},
    {cplx(1.0, 0.0), cplx(0.50, -0.20), cplx(0.20, 0.0), cplx(0.0, -0.10), cplx(0.05, 0.0)},
    {cplx(1.0, 0.0), cplx(0.30, 0.0), cplx(0.0, 0.10), cplx(0.05, 0.0), cplx(0.0, 0.0)},
};

const int PH_TAPS = 10;
const int PH_ORDERS = 3;
const cplx PH_STATIC[PH_ORDERS] = {cplx(1.0, 0.0), cplx(-0.25, 0.25), cplx(0.06, -0.06)};
const cplx PH_MEMORY[PH_ORDERS][PH_TAPS] = {
    {cplx(1.0, 0.0), cplx(0.16, -0.08), cplx(0.07, 0.03), cplx(-0.04, 0.02), cplx(0.025, 0.0), cplx(0.0, -0.015),
     cplx(0.01, 0.0), cplx(0.006, 0.004), cplx(-0.004, 0.0), cplx(0.002, 0.0)},
    {cplx(1.0, 0.0), cplx(0.45, -0.15), cplx(0.25, 0.10), cplx(0.12, -0.08), cplx(0.08, 0.0), cplx(0.0, 0.05),
     cplx(0.03, 0.0), cplx(0.02, -0.01), cplx(0.012, 0.0), cplx(0.008, 0.0)},
    {cplx(1.0, 0.0), cplx(0.60, 0.20), cplx(0.30, -0.20), cplx(0.20, 0.0), cplx(0.10, 0.10), cplx(0.06, 0.0),
     cplx(0.04, -0.03), cplx(0.02, 0.0), cplx(0.015, 0.0), cplx(0.01, 0.0)},
};
const cplx PH_THERMAL(0.8, 0.5);

struct defaults {
    double saturation, limit, am_pm, thermal, thermal_time, gain_db, delay, loop_gain, loop_phase;
};

const defaults MODEL_DEFAULTS[3] = {
    {0.95, 0.0, 0.26, 0.0, 1.0, 24.0, 7.4, 0.94, 40.0},
    {0.85, 0.0, 0.00, 0.0, 1.0, 20.0, 8.65, 1.03, -115.0},
    {0.65, 0.85, 0.15, 0.8, 40.0, 27.0, 9.7, 0.89, 170.0},
};

double bessel_i0(double x) {
    double sum = 1.0, term = 1.0;
    for (int k = 1; k < 40; k++) {
        term *= (x / (2.0 * k)) * (x / (2.0 * k));
        sum += term;
    }
    return sum;
}

// Rotation by 2*atan(t), exact unit magnitude without sin or cos
cplx cayley(double t) { return cplx(1.0 - t * t, 2.0 * t) / (1.0 + t * t); }

// Rapp envelope gain 1/(1+rho^2p)^(1/2p) for p = 2 or 4 with square roots only
double rapp_gain(double power, double saturation, int p) {
    double rho2 = power / (saturation * saturation);
    double rho2p = rho2 * rho2;
    if (p == 4)
        rho2p *= rho2p;
    double root = std::sqrt(std::sqrt(1.0 + rho2p));
    if (p == 4)
        root = std::sqrt(root);
    return 1.0 / root;
}

} // namespace

struct pa_chain {
    int model;
    uint64_t seed;
    xoshiro256 noise;

    double enable, drive, saturation, limit, am_pm, thermal, thermal_time;
    double gain_db, delay, loop_gain, loop_phase, noise_dbfs;

    // Derived settings
    double pa_gain;
    int delay_shift;
    double delay_taps[DELAY_TAPS];
    cplx loop;
    double noise_sigma;

    // State
    int position;
    cplx input[HISTORY];
    cplx stage[HISTORY];
    cplx output[HISTORY];
    double heat;

    void derive() {
        pa_gain = std::pow(10.0, gain_db / 20.0);

        // Kaiser-windowed sinc centred at DELAY_CENTRE + frac, after an integer shift
        double whole = std::floor(delay);
        double frac = delay - whole;
        delay_shift = (int)whole - DELAY_CENTRE;
        const double beta = 6.0, half = DELAY_TAPS / 2.0;
        double sum = 0.0;
        for (int k = 0; k < DELAY_TAPS; k++) {
            double t = k - DELAY_CENTRE - frac;
            double sinc = t == 0.0 ? 1.0 : std::sin(PI * t) / (PI * t);
            double u = t / half;
            double window = std::fabs(u) < 1.0 ? bessel_i0(beta * std::sqrt(1.0 - u * u)) / bessel_i0(beta) : 0.0;
            delay_taps[k] = sinc * window;
            sum += delay_taps[k];
        }
        for (int k = 0; k < DELAY_TAPS; k++)
            delay_taps[k] /= sum;

        loop = std::polar(loop_gain, loop_phase * PI / 180.0);
        noise_sigma = std::pow(10.0, noise_dbfs / 20.0) / std::sqrt(2.0);
    }

    void clear() {
        position = 0;
        for (int k = 0; k < HISTORY; k++)
            input[k] = stage[k] = output[k] = 0.0;
        heat = 0.0;
        noise.seed(seed);
    }

    cplx past(const cplx *ring, int lag) const { return ring[(position - lag + HISTORY) % HISTORY]; }

    // Wiener-Hammerstein: short FIR, Rapp AM-AM with Cayley AM-PM, short FIR
    cplx wiener_hammerstein() {
        cplx u = 0.0, sum_in = 0.0;
        for (int k = 0; k < 3; k++) {
            u += WH_INPUT[k] * past(input, k);
            sum_in += WH_INPUT[k];
        }
        u /= sum_in;

        double power = std::norm(u);
        stage[position] = u * rapp_gain(power, saturation, 2) * cayley(am_pm * power / (1.0 + power));

        cplx w = 0.0, sum_out = 0.0;
        for (int k = 0; k < 2; k++) {
            w += WH_OUTPUT[k] * past(stage, k);
            sum_out += WH_OUTPUT[k];
        }
        return w / sum_out;
    }

    // Sum over odd orders of a per-order FIR on x|x|^(2k), each FIR normalised to unit DC gain
    cplx polynomial(const cplx *weights, const cplx *memory, int orders, int taps) const {
        cplx y = 0.0;
        for (int k = 0; k < orders; k++) {
            const cplx *fir = memory + k * taps;
            cplx sum = 0.0, branch = 0.0;
            for (int m = 0; m < taps; m++) {
                cplx x = past(input, m);
                double rho2 = std::norm(x) / (saturation * saturation);
                double envelope = 1.0;
                for (int j = 0; j < k; j++)
                    envelope *= rho2;
                branch += fir[m] * x * envelope;
                sum += fir[m];
            }
            y += weights[k] * branch / sum;
        }
        return y;
    }

    // Memory polynomial, odd orders 1 to 7
    cplx memory_polynomial() const { return polynomial(MP_STATIC, MP_MEMORY[0], MP_ORDERS, MP_TAPS); }

    // Parallel Hammerstein with a bias-line term, then a hard Rapp limiter
    cplx parallel_hammerstein() {
        cplx u = polynomial(PH_STATIC, PH_MEMORY[0], PH_ORDERS, PH_TAPS);
        u *= 1.0 - thermal * PH_THERMAL * heat;
        heat += (std::norm(past(input, 0)) - heat) / thermal_time;

        double power = std::norm(u);
        return u * rapp_gain(power, limit, 4) * cayley(am_pm * power / (1.0 + power));
    }

    void step(cplx x, short *adc_i, short *adc_q, double *pa_i, double *pa_q) {
        position = (position + 1) % HISTORY;
        input[position] = x * drive;

        cplx y;
        if (model == 0)
            y = wiener_hammerstein();
        else if (model == 1)
            y = memory_polynomial();
        else
            y = parallel_hammerstein();
        if (enable == 0.0)
            y = 0.0;
        output[position] = y;

        if (pa_i)
            *pa_i = y.real() * pa_gain;
        if (pa_q)
            *pa_q = y.imag() * pa_gain;

        cplx z = 0.0;
        for (int k = 0; k < DELAY_TAPS; k++)
            z += delay_taps[k] * past(output, k + delay_shift);
        z *= loop;

        double noise_i = noise.gaussian() * noise_sigma;
        double noise_q = noise.gaussian() * noise_sigma;
        *adc_i = quantize(z.real() + noise_i);
        *adc_q = quantize(z.imag() + noise_q);
    }

    static short quantize(double value) {
        double word = std::floor(value * 32768.0 + 0.5);
        if (word > 32767.0)
            word = 32767.0;
        if (word < -32768.0)
            word = -32768.0;
        return (short)word;
    }

    double *field(const char *name) {
        struct entry {
            const char *name;
            double pa_chain::*member;
        };
        static const entry table[] = {
            {"enable", &pa_chain::enable},         {"drive", &pa_chain::drive},
            {"saturation", &pa_chain::saturation}, {"limit", &pa_chain::limit},
            {"am_pm", &pa_chain::am_pm},
            {"thermal", &pa_chain::thermal},       {"thermal_time", &pa_chain::thermal_time},
            {"gain_db", &pa_chain::gain_db},       {"delay", &pa_chain::delay},
            {"loop_gain", &pa_chain::loop_gain},   {"loop_phase", &pa_chain::loop_phase},
            {"noise_dbfs", &pa_chain::noise_dbfs},
        };
        for (const entry &e : table)
            if (std::strcmp(name, e.name) == 0)
                return &(this->*e.member);
        return nullptr;
    }
};

extern "C" {

pa_chain *pa_create(int model_id, unsigned long long seed) {
    if (model_id < 0 || model_id > 2)
        return nullptr;
    pa_chain *chain = new (std::nothrow) pa_chain();
    if (!chain)
        return nullptr;
    const defaults &d = MODEL_DEFAULTS[model_id];
    chain->model = model_id;
    chain->seed = seed;
    chain->enable = 1.0;
    chain->drive = 1.0;
    chain->saturation = d.saturation;
    chain->limit = d.limit;
    chain->am_pm = d.am_pm;
    chain->thermal = d.thermal;
    chain->thermal_time = d.thermal_time;
    chain->gain_db = d.gain_db;
    chain->delay = d.delay;
    chain->loop_gain = d.loop_gain;
    chain->loop_phase = d.loop_phase;
    chain->noise_dbfs = -75.0;
    chain->derive();
    chain->clear();
    return chain;
}

void pa_destroy(pa_chain *chain) { delete chain; }

void pa_reset(pa_chain *chain) { chain->clear(); }

int pa_set_param(pa_chain *chain, const char *name, double value) {
    double *target = chain->field(name);
    if (!target || !std::isfinite(value))
        return -1;
    if (std::strcmp(name, "delay") == 0 && (value < MIN_DELAY || value > MAX_DELAY))
        return -1;
    if ((std::strcmp(name, "saturation") == 0 || std::strcmp(name, "limit") == 0) && value <= 0.0)
        return -1;
    if (std::strcmp(name, "thermal_time") == 0 && value < 1.0)
        return -1;
    *target = value;
    chain->derive();
    return 0;
}

double pa_get_param(const pa_chain *chain, const char *name) {
    double *target = const_cast<pa_chain *>(chain)->field(name);
    return target ? *target : std::numeric_limits<double>::quiet_NaN();
}

void pa_process(pa_chain *chain, const short *dac_i, const short *dac_q, short *adc_i, short *adc_q,
                double *pa_out_i, double *pa_out_q, int n) {
    for (int k = 0; k < n; k++) {
        cplx x(dac_i[k] / 32768.0, dac_q[k] / 32768.0);
        chain->step(x, &adc_i[k], &adc_q[k], pa_out_i ? &pa_out_i[k] : nullptr, pa_out_q ? &pa_out_q[k] : nullptr);
    }
}
}

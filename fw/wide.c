// Two's complement arithmetic on WIDE_WORDS little-endian words
#include "wide.h"

// The checks of a slot spend most of their processor time in the helpers marked HOT. At -Os a wide is copied by
// a call to the byte-wise memcpy, which doubled the checks' time, so these alone are compiled at -O2 and the image
// keeps its 2 KB free. gcc does not inline across the two levels, so length and fill_table stay at -Os.
#define HOT __attribute__((optimize("O2")))

HOT void wide_set(wide *r, int32_t value)
{
  uint32_t fill = value < 0 ? 0xFFFFFFFFu : 0u;
  r->w[0] = (uint32_t)value;
  for (int i = 1; i < WIDE_WORDS; i++)
    r->w[i] = fill;
}

void wide_set_power(wide *r, int exponent)
{
  wide_set(r, 0);
  r->w[exponent >> 5] = 1u << (exponent & 31);
}

// A 66-bit result as the register bus returns it: bits [31:0], [63:32] and [65:64] sign extended.
void wide_result(wide *r, uint32_t low, uint32_t high, uint32_t top)
{
  wide_set(r, (int32_t)top);
  r->w[2] = top;
  r->w[0] = low;
  r->w[1] = high;
}

HOT void wide_add(wide *r, const wide *a, const wide *b)
{
  uint32_t carry = 0;
  for (int i = 0; i < WIDE_WORDS; i++) {
    uint32_t x = a->w[i];
    uint32_t sum = x + b->w[i];
    uint32_t out = sum + carry;
    carry = (sum < x) | (out < sum);
    r->w[i] = out;
  }
}

HOT void wide_neg(wide *r, const wide *a)
{
  uint32_t carry = 1;
  for (int i = 0; i < WIDE_WORDS; i++) {
    uint32_t out = ~a->w[i] + carry;
    carry = carry && out == 0;
    r->w[i] = out;
  }
}

void wide_sub(wide *r, const wide *a, const wide *b)
{
  wide negative;
  wide_neg(&negative, b);
  wide_add(r, a, &negative);
}

HOT int wide_sign(const wide *a)
{
  if ((int32_t)a->w[WIDE_WORDS - 1] < 0)
    return -1;
  for (int i = 0; i < WIDE_WORDS; i++)
    if (a->w[i])
      return 1;
  return 0;
}

HOT void wide_abs(wide *r, const wide *a)
{
  if (wide_sign(a) < 0)
    wide_neg(r, a);
  else
    *r = *a;
}

HOT int wide_compare(const wide *a, const wide *b)
{
  int32_t top_a = (int32_t)a->w[WIDE_WORDS - 1];
  int32_t top_b = (int32_t)b->w[WIDE_WORDS - 1];
  if (top_a != top_b)
    return top_a < top_b ? -1 : 1;
  for (int i = WIDE_WORDS - 2; i >= 0; i--)
    if (a->w[i] != b->w[i])
      return a->w[i] < b->w[i] ? -1 : 1;
  return 0;
}

static int length(const wide *a)
{
  int n = WIDE_WORDS;
  while (n > 0 && !a->w[n - 1])
    n--;
  return n;
}

// Adds high:low << (32 * at) to the product.
HOT static void add_words(wide *product, uint32_t low, uint32_t high, int at)
{
  uint32_t carry = 0;
  for (int i = at; i < WIDE_WORDS; i++) {
    uint32_t word = i == at ? low : i == at + 1 ? high : 0;
    if (i > at + 1 && !carry)
      break;
    uint32_t sum = product->w[i] + word;
    uint32_t out = sum + carry;
    carry = (sum < word) | (out < sum);
    product->w[i] = out;
  }
}

// Adds x * y << (32 * at) to the product, four bits of y at a time from a table of the multiples of x, from
// the highest nibble of y that is not zero. Without a multiplier this takes about a third of the cycles of the
// library's 64-bit multiply.
HOT static void add_row(wide *product, const uint32_t *multiple_low, const uint32_t *multiple_high, uint32_t y, int at)
{
  uint32_t low = 0, high = 0;
  int top = 28;
  while (!(y >> top))
    top -= 4;
  for (int shift = top; shift >= 0; shift -= 4) {
    high = (high << 4) | (low >> 28);
    low <<= 4;
    uint32_t k = (y >> shift) & 15u;
    low += multiple_low[k];
    high += multiple_high[k] + (low < multiple_low[k]);
  }
  add_words(product, low, high, at);
}

// The 15 multiples of x for add_row. Without the empty asm gcc rebuilds the table as k * x through __muldi3,
// which is slower than the whole product, because rv32i has no multiplier.
static void fill_table(uint32_t *multiple_low, uint32_t *multiple_high, uint32_t x)
{
  multiple_low[0] = multiple_high[0] = 0;
  for (int k = 1; k < 16; k++) {
    uint32_t low = multiple_low[k - 1] + x;
    __asm__("" : "+r"(low));
    multiple_low[k] = low;
    multiple_high[k] = multiple_high[k - 1] + (low < x);
  }
}

// The signed product, from the magnitudes so that only their significant words are multiplied, with a table
// for each word of the shorter one. A square (a and b the same object) takes each cross product x_i x_j once,
// against 2 x_j when that fits a word, and squares a top word below 2^16 by shift and add without a table. The
// product must fit 192 bits.
void wide_mul(wide *r, const wide *a, const wide *b)
{
  wide x, y;
  uint32_t multiple_low[16], multiple_high[16];
  int square = a == b;
  int negative = (wide_sign(a) < 0) != (wide_sign(b) < 0);
  wide_abs(&x, a);
  wide_abs(&y, b);
  const wide *shorter = &x, *longer = &y;
  int nx = length(&x);
  int ny = length(&y);
  if (nx > ny) {
    int n = nx;
    shorter = &y;
    longer = &x;
    nx = ny;
    ny = n;
  }

  // The operands are copies, so the product is built in r even when r is one of them.
  wide_set(r, 0);
  for (int i = 0; i < nx; i++) {
    uint32_t word = shorter->w[i];
    if (!word)
      continue;
    if (square && i == nx - 1 && word < 0x10000u) {
      uint32_t small = 0;
      for (uint32_t bits = word, multiple = word; bits; bits >>= 1, multiple <<= 1)
        if (bits & 1)
          small += multiple;
      if (2 * i < WIDE_WORDS)
        add_words(r, small, 0, 2 * i);
      continue;
    }
    fill_table(multiple_low, multiple_high, word);
    for (int j = square ? i : 0; j < ny && i + j < WIDE_WORDS; j++) {
      uint32_t factor = longer->w[j];
      if (!factor)
        continue;
      if (square && j > i) {
        if (factor >> 31)
          add_row(r, multiple_low, multiple_high, factor, i + j);
        else
          factor <<= 1;
      }
      add_row(r, multiple_low, multiple_high, factor, i + j);
    }
  }
  if (negative)
    wide_neg(r, r);
}

void wide_mul_int(wide *r, const wide *a, int32_t b)
{
  wide factor;
  wide_set(&factor, b);
  wide_mul(r, a, &factor);
}

static int top_bit(const wide *a)
{
  for (int i = WIDE_WORDS - 1; i >= 0; i--)
    if (a->w[i])
      for (int bit = 31;; bit--)
        if (a->w[i] >> bit)
          return 32 * i + bit;
  return -1;
}

static void shift_right_one(wide *a)
{
  for (int i = 0; i < WIDE_WORDS - 1; i++)
    a->w[i] = (a->w[i] >> 1) | (a->w[i + 1] << 31);
  a->w[WIDE_WORDS - 1] >>= 1;
}

// Python's numerator // denominator; the denominator must not be zero. The magnitudes are divided with the
// divisor shifted up to the dividend, so the loop runs once per quotient bit.
void wide_floor_div(wide *r, const wide *numerator, const wide *denominator)
{
  int negative = (wide_sign(numerator) < 0) != (wide_sign(denominator) < 0);
  wide rest, d, q;
  wide_abs(&rest, numerator);
  wide_abs(&d, denominator);
  wide_set(&q, 0);
  int shift = top_bit(&rest) - top_bit(&d);
  if (shift >= 0) {
    for (int k = 0; k < shift; k++)
      wide_add(&d, &d, &d);
    for (int bit = shift; bit >= 0; bit--) {
      if (wide_compare(&rest, &d) >= 0) {
        wide_sub(&rest, &rest, &d);
        q.w[bit >> 5] |= 1u << (bit & 31);
      }
      shift_right_one(&d);
    }
  }
  if (negative) {
    wide_neg(&q, &q);
    if (wide_sign(&rest) != 0) {
      wide one;
      wide_set(&one, 1);
      wide_sub(&q, &q, &one);
    }
  }
  *r = q;
}

// True when a lies in the signed range of the given width (bits below 32), that is a + 2^(bits-1) in [0, 2^bits).
int wide_fits(const wide *a, int bits)
{
  wide offset;
  wide_set(&offset, 1 << (bits - 1));
  wide_add(&offset, &offset, a);
  return wide_sign(&offset) >= 0 && top_bit(&offset) < bits;
}

// Reads operations on 66-bit array sums from stdin and prints the firmware's answers, for arithmetic.py
#include <inttypes.h>
#include <stdio.h>
#include <string.h>

#include "../firmware.h"

static int read_wide(wide *value)
{
  uint32_t low, high, top;
  if (scanf("%" SCNx32 " %" SCNx32 " %" SCNx32, &top, &high, &low) != 3)
    return 0;
  wide_result(value, low, high, top);
  return 1;
}

static void print_wide(const wide *value)
{
  for (int i = WIDE_WORDS - 1; i >= 0; i--)
    printf("%08" PRIx32, value->w[i]);
  printf("\n");
}

int main(void)
{
  char op[16];
  while (scanf("%15s", op) == 1) {
    wide a, b, r;
    if (!strcmp(op, "mul") || !strcmp(op, "div") || !strcmp(op, "add") || !strcmp(op, "sub")) {
      if (!read_wide(&a) || !read_wide(&b))
        return 1;
      if (op[0] == 'm')
        wide_mul(&r, &a, &b);
      else if (op[0] == 'd')
        wide_floor_div(&r, &a, &b);
      else if (op[0] == 'a')
        wide_add(&r, &a, &b);
      else
        wide_sub(&r, &a, &b);
      print_wide(&r);
    } else if (!strcmp(op, "square")) {
      if (!read_wide(&a))
        return 1;
      wide_mul(&a, &a, &a);
      print_wide(&a);
    } else if (!strcmp(op, "power")) {
      struct powers p;
      if (!read_wide(&p.sx) || !read_wide(&p.se) || !read_wide(&p.sy) || !read_wide(&p.cxy_re) ||
          !read_wide(&p.cxy_im))
        return 1;
      printf("%d\n", power_check(&p));
    } else if (!strcmp(op, "margin")) {
      wide c, d;
      if (!read_wide(&a) || !read_wide(&b) || !read_wide(&c) || !read_wide(&d))
        return 1;
      printf("%d\n", within_margin(&a, &b, &c, &d));
    } else if (!strcmp(op, "drive")) {
      int32_t first, second;
      if (!read_wide(&a) || scanf("%" SCNd32, &first) != 1 || !read_wide(&b) || scanf("%" SCNd32, &second) != 1)
        return 1;
      printf("%d\n", same_drive(&a, first, &b, second, DRIVE_MATCH_HIGH, DRIVE_MATCH_LOW));
    } else if (!strcmp(op, "gain")) {
      wide c;
      int32_t gi = 0, gq = 0;
      if (!read_wide(&a) || !read_wide(&b) || !read_wide(&c))
        return 1;
      int refusal = estimate_gain(&a, &b, &c, &gi, &gq);
      printf("%d %" PRId32 " %" PRId32 "\n", refusal, gi, gq);
    } else {
      return 1;
    }
  }
  return 0;
}

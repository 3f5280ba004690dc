// DPI wrappers around the PA chains, one word at a time
#include "pa_models.h"

extern "C" {

void *tb_pa_create(int model, long long seed) {
    return pa_create(model, (unsigned long long)seed);
}

int tb_pa_step(void *chain, int word) {
    short in_i = (short)(word >> 16);
    short in_q = (short)(word & 0xFFFF);
    short out_i = 0;
    short out_q = 0;
    pa_process((pa_chain *)chain, &in_i, &in_q, &out_i, &out_q, nullptr, nullptr, 1);
    return (int)(((unsigned)(unsigned short)out_i << 16) | (unsigned short)out_q);
}

int tb_pa_set(void *chain, const char *name, double value) {
    return pa_set_param((pa_chain *)chain, name, value);
}

double tb_pa_get(void *chain, const char *name) {
    return pa_get_param((const pa_chain *)chain, name);
}

}

/* Behavioural PA chains (DAC word to observation ADC word), shared by the Python model and the testbenches */
#ifndef PA_MODELS_H
#define PA_MODELS_H

#ifdef __cplusplus
extern "C" {
#endif

typedef struct pa_chain pa_chain;

pa_chain *pa_create(int model_id, unsigned long long seed);
void pa_destroy(pa_chain *chain);
void pa_reset(pa_chain *chain);

/* Return 0 on success, -1 for an unknown name or a value out of range (the chain is left unchanged). */
int pa_set_param(pa_chain *chain, const char *name, double value);

/* Return NaN for an unknown name. */
double pa_get_param(const pa_chain *chain, const char *name);

/* Words are Q1.15. pa_out_i and pa_out_q may be NULL. */
void pa_process(pa_chain *chain, const short *dac_i, const short *dac_q, short *adc_i, short *adc_q,
                double *pa_out_i, double *pa_out_q, int n);

#ifdef __cplusplus
}
#endif

#endif

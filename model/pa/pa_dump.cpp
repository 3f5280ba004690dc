// Run one PA chain on raw interleaved int16 I/Q words from stdin, observation words to stdout
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include "pa_models.h"

int main(int argc, char **argv) {
    if (argc < 3) {
        std::fprintf(stderr, "usage: %s MODEL SEED [NAME=VALUE ...] [--pa-out FILE] < dac.raw > adc.raw\n", argv[0]);
        return 2;
    }
    pa_chain *chain = pa_create(std::atoi(argv[1]), std::strtoull(argv[2], nullptr, 0));
    if (!chain) {
        std::fprintf(stderr, "no PA model %s\n", argv[1]);
        return 2;
    }
    FILE *pa_file = nullptr;
    for (int k = 3; k < argc; k++) {
        if (std::strcmp(argv[k], "--pa-out") == 0 && k + 1 < argc) {
            pa_file = std::fopen(argv[++k], "wb");
            if (!pa_file) {
                std::perror(argv[k]);
                return 2;
            }
            continue;
        }
        std::string setting(argv[k]);
        size_t equals = setting.find('=');
        if (equals == std::string::npos ||
            pa_set_param(chain, setting.substr(0, equals).c_str(), std::atof(setting.c_str() + equals + 1)) != 0) {
            std::fprintf(stderr, "setting %s refused\n", argv[k]);
            return 2;
        }
    }

    const int block = 4096;
    std::vector<short> words(2 * block), in_i(block), in_q(block), out_i(block), out_q(block);
    std::vector<double> pa_i(block), pa_q(block), pa_words(2 * block);
    size_t count;
    while ((count = std::fread(words.data(), 2 * sizeof(short), block, stdin)) > 0) {
        for (size_t k = 0; k < count; k++) {
            in_i[k] = words[2 * k];
            in_q[k] = words[2 * k + 1];
        }
        pa_process(chain, in_i.data(), in_q.data(), out_i.data(), out_q.data(), pa_i.data(), pa_q.data(), (int)count);
        for (size_t k = 0; k < count; k++) {
            words[2 * k] = out_i[k];
            words[2 * k + 1] = out_q[k];
            pa_words[2 * k] = pa_i[k];
            pa_words[2 * k + 1] = pa_q[k];
        }
        std::fwrite(words.data(), 2 * sizeof(short), count, stdout);
        if (pa_file)
            std::fwrite(pa_words.data(), 2 * sizeof(double), count, pa_file);
    }
    pa_destroy(chain);
    if (pa_file)
        std::fclose(pa_file);
    return 0;
}

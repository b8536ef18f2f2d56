/* Exhaustive check of a combinational miter in ASCII AIGER: every value of
 * the inputs that the single output depends on is tried, 64 at a time, and
 * the run fails on the first one that sets the output. */
#include <inttypes.h>
#include <pthread.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define MAX_SUPPORT 40

static unsigned variables, input_count, and_count;
static unsigned *inputs, *and_left, *and_right, *and_target;
static unsigned output;
static unsigned support[MAX_SUPPORT], support_count;
static unsigned cone_count, *cone;
static unsigned thread_count;
static volatile int found;
static uint64_t found_high;
static uint64_t found_word;

static uint64_t literal(const uint64_t *value, unsigned lit)
{
  uint64_t word = value[lit >> 1];
  return (lit & 1) ? ~word : word;
}

struct share { unsigned first, step; };

static void *search(void *argument)
{
  struct share *share = argument;
  uint64_t *value = calloc(variables + 1, sizeof *value);
  static const uint64_t pattern[6] = {
    0xaaaaaaaaaaaaaaaaULL, 0xccccccccccccccccULL, 0xf0f0f0f0f0f0f0f0ULL,
    0xff00ff00ff00ff00ULL, 0xffff0000ffff0000ULL, 0xffffffff00000000ULL };
  unsigned low = support_count < 6 ? support_count : 6;
  uint64_t high_count = 1ULL << (support_count - low);

  for (unsigned i = 0; i < low; i++)
    value[support[i] >> 1] = pattern[i];
  for (uint64_t high = share->first; high < high_count && !found; high += share->step) {
    for (unsigned i = low; i < support_count; i++)
      value[support[i] >> 1] = ((high >> (i - low)) & 1) ? ~0ULL : 0;
    for (unsigned k = 0; k < cone_count; k++) {
      unsigned g = cone[k];
      value[and_target[g] >> 1] = literal(value, and_left[g]) & literal(value, and_right[g]);
    }
    uint64_t word = literal(value, output);
    if (low < 6)
      word &= (1ULL << (1u << low)) - 1;
    if (word) {
      found_high = high;
      found_word = word;
      found = 1;
    }
  }
  free(value);
  return NULL;
}

int main(int argc, char **argv)
{
  if (argc != 3) {
    fprintf(stderr, "usage: exhaustive_miter MITER.aag THREADS\n");
    return 2;
  }
  thread_count = (unsigned)atoi(argv[2]);
  FILE *file = fopen(argv[1], "r");
  unsigned latches, outputs;
  if (!file || fscanf(file, "aag %u %u %u %u %u", &variables, &input_count, &latches, &outputs, &and_count) != 5) {
    fprintf(stderr, "exhaustive_miter: %s is not an ASCII AIGER file\n", argv[1]);
    return 2;
  }
  if (latches != 0 || outputs != 1) {
    fprintf(stderr, "exhaustive_miter: wants no latches and one output, has %u and %u\n", latches, outputs);
    return 2;
  }
  inputs = calloc(input_count, sizeof *inputs);
  and_left = calloc(and_count, sizeof *and_left);
  and_right = calloc(and_count, sizeof *and_right);
  and_target = calloc(and_count, sizeof *and_target);
  for (unsigned i = 0; i < input_count; i++)
    if (fscanf(file, "%u", &inputs[i]) != 1) return 2;
  if (fscanf(file, "%u", &output) != 1) return 2;
  for (unsigned g = 0; g < and_count; g++) {
    if (fscanf(file, "%u %u %u", &and_target[g], &and_left[g], &and_right[g]) != 3) return 2;
    if (and_left[g] >= and_target[g] || and_right[g] >= and_target[g]) {
      fprintf(stderr, "exhaustive_miter: gates are not in order at %u\n", and_target[g]);
      return 2;
    }
  }
  fclose(file);

  /* cone of the output, from the output back */
  char *needed = calloc(variables + 1, 1);
  unsigned *gate_of = calloc(variables + 1, sizeof *gate_of);
  for (unsigned g = 0; g < and_count; g++)
    gate_of[and_target[g] >> 1] = g + 1;
  needed[output >> 1] = 1;
  cone = calloc(and_count, sizeof *cone);
  for (unsigned g = and_count; g-- > 0;) {
    if (!needed[and_target[g] >> 1]) continue;
    needed[and_left[g] >> 1] = 1;
    needed[and_right[g] >> 1] = 1;
  }
  for (unsigned g = 0; g < and_count; g++)
    if (needed[and_target[g] >> 1]) cone[cone_count++] = g;
  for (unsigned i = 0; i < input_count; i++) {
    if (!needed[inputs[i] >> 1]) continue;
    if (support_count == MAX_SUPPORT) {
      fprintf(stderr, "exhaustive_miter: the output depends on more than %d inputs\n", MAX_SUPPORT);
      return 2;
    }
    support[support_count++] = inputs[i];
  }
  printf("exhaustive_miter: %u of %u inputs and %u of %u gates in the output's cone, 2^%u values\n",
         support_count, input_count, cone_count, and_count, support_count);
  fflush(stdout);

  pthread_t *threads = calloc(thread_count, sizeof *threads);
  struct share *shares = calloc(thread_count, sizeof *shares);
  for (unsigned t = 0; t < thread_count; t++) {
    shares[t].first = t;
    shares[t].step = thread_count;
    pthread_create(&threads[t], NULL, search, &shares[t]);
  }
  for (unsigned t = 0; t < thread_count; t++)
    pthread_join(threads[t], NULL);

  if (found) {
    unsigned bit = (unsigned)__builtin_ctzll(found_word);
    printf("exhaustive_miter: DIFFERENCE at support inputs (bit 0 first):");
    for (unsigned i = 0; i < support_count; i++) {
      unsigned v = i < 6 ? (bit >> i) & 1 : (unsigned)((found_high >> (i - 6)) & 1);
      printf(" %u", v);
    }
    printf("\n");
    return 1;
  }
  printf("exhaustive_miter: EQUAL on all 2^%u values\n", support_count);
  return 0;
}

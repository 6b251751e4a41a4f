# flat timing and parasitics estimation on laypnr: the flat port links and times in under a
# minute there, against several minutes in sta, which runs the same scripts unchanged

LAYPNR ?= /usr/local/bin/laypnr
MEASURE_THREADS ?= 3
MEASURE_TIMER = $(LAYPNR) -exit -no_splash -threads $(MEASURE_THREADS)

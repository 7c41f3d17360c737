# PLACE AND ROUTE
# laypnr runs the layout's OpenROAD scripts, eight threads at most.
PNR ?= laypnr
PNR_THREADS ?= 8
PNR_RUN = $(PNR) -no_splash -exit -threads $(PNR_THREADS)

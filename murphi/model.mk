# Murphi models of the message protocol and the bank pipeline (rumur), run outside CI

MURPHI_BUILD ?= build/murphi

.PHONY: model model-faults

model:
	BUILD=$(abspath $(MURPHI_BUILD)) murphi/run.sh

model-faults:
	BUILD=$(abspath $(MURPHI_BUILD)) murphi/run.sh faults

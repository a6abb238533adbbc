# functional ECO: unity gains until a weight grid has been written since core reset
# The frozen RTL, model and testbench stay as released. Their patched copies
# live in build/eco/src, and the patched model writes its own cases.
ECO_ROOT = $(CURDIR)/build/eco
ECO_SRC = $(ECO_ROOT)/src
ECO_CASES = $(ECO_ROOT)/cases
ECO_PATCHES = $(wildcard eco/*.patch)

.PHONY: eco_sources eco_cases eco_model_test eco_function

# patched copies of rtl, model and tb in folder $(1)
eco_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl model tb $(1)/ && \
  for patch in $(ECO_PATCHES); do patch -p1 -s -d $(1) < $$patch || exit 1; done

eco_sources:
	$(call eco_copy,$(ECO_SRC))

eco_cases: eco_sources
	rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)
	$(MODEL_PYTHON) $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES)

# the patched model's unit tests, against the cases it has just written
eco_model_test: eco_cases
	cd $(ECO_SRC) && $(MODEL_PYTHON) -m unittest model/test_refiner_model.py

# what the ECO's design description names
eco_function: eco_cases

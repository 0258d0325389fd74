# pad list of the final database
PAD_LIST_DB ?= $(FLOW_DIR)/final.odb

.PHONY: pad-list check-pads

# no rule on the database here, so that a missing one fails instead of starting the back end
pad-list:
	$(PYTHON_DB) scripts/pad_list.py $(PAD_LIST_DB) --write doc/pads.rst

check-pads:
	$(PYTHON_DB) scripts/pad_list.py $(PAD_LIST_DB) --compare doc/pads.rst

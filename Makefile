# Asana-BOOK build
#
# Two releases build from this tree, each with its own flow, constraints,
# build folder and sign-off configuration:
#
#   RELEASE=2.0 (default)  the fast grade at 886.2 MHz: flow_2_0/release.mk,
#                          design_2_0.json, signoff/asana_book_2_0.toml, build/r20
#   RELEASE=1.2            the base grade at 805.66 MHz, built as releases 1.0,
#                          1.1 and 1.2 on one another: eco/release_1.mk,
#                          design.json, signoff/asana_book.toml, build/
#
# `make signoff` signs release 2.0 off; `make RELEASE=1.2 signoff` release 1.2.
# A target of either release can also be named as release-2.0/TARGET or
# release-1.2/TARGET, which CI does.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

RELEASE ?= 2.0
ifeq ($(RELEASE),2.0)
include flow_2_0/release.mk
else ifeq ($(RELEASE),1.2)
include eco/release_1.mk
else
$(error RELEASE is 2.0 or 1.2, not $(RELEASE))
endif

.PHONY: ci-targets
release-1.2/%: FORCE
	$(MAKE) RELEASE=1.2 $*

release-2.0/%: FORCE
	$(MAKE) RELEASE=2.0 $*

# Landing checks of both releases, for .ci/run
ci-targets:
	@echo $(addprefix release-1.2/,$(shell $(MAKE) -s --no-print-directory RELEASE=1.2 release-ci-targets)) \
	    $(addprefix release-2.0/,$(shell $(MAKE) -s --no-print-directory RELEASE=2.0 release-ci-targets))

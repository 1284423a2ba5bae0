# pickaxe_mdm build entry points; each area keeps its rules in mk/
SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := build
PYTHON ?= python3

.PHONY: all test signoff
all: test

include $(sort $(wildcard mk/*.mk))

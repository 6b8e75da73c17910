# Top level: the clusters are hard macros, read from the cluster's own build.
# Until the cluster has written its views, the top is synthesized with the
# cluster as a black box, and its layout stages stop at the missing LEF.
CLUSTER_BUILD ?= build/pea_cluster
CLUSTER_LEF ?= $(CLUSTER_BUILD)/pea_cluster.lef
CLUSTER_SLOW_LIB ?= $(CLUSTER_BUILD)/pea_cluster_slow.lib

# The taps keep their instance names on every cell, so that placement can
# hold each one under its cluster
KEEP_MODULES_pea_top := pea_spine_tap

ifeq ($(BLOCK),pea_top)
export MACRO_LEFS := $(wildcard $(CLUSTER_LEF))
export MACRO_LIBS := $(wildcard $(CLUSTER_SLOW_LIB))
endif

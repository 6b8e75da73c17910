# Top level: the clusters are hard macros, read from the cluster's own build
CLUSTER_BUILD ?= build/pea_cluster
CLUSTER_LEF ?= $(CLUSTER_BUILD)/pea_cluster.lef
CLUSTER_SLOW_LIB ?= $(CLUSTER_BUILD)/pea_cluster_slow.lib

ifeq ($(BLOCK),pea_top)
export MACRO_LEFS := $(CLUSTER_LEF)
export MACRO_LIBS := $(CLUSTER_SLOW_LIB)
endif

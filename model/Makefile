# Stand-alone entry, the top Makefile can include model.mk instead

MODEL_BUILD ?= ../build/model

include model.mk

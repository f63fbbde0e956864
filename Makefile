include tools/tools.mk
include flow/Makefile

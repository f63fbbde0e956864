include tools/tools.mk
include tools/verify.mk
include flow/Makefile
include checks/checks.mk

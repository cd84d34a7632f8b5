.PHONY: all
all:
	sh ./run.sh

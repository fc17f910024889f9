# release 1.1's outline: the settings of config.mk as they stand

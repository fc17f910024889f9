# release 1.1's outline: the locked goals alone

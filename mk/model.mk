# Protocol models

-include model/murphi/model.mk

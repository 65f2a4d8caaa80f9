99ec480ab3ee9e44c5dcf93ae6294456f867d8b94662d411457f4542954114b0  build/dir_bank/final/dir_bank.def
9b397b37a35ce06e193ea201b89ffa719bab282ba9069c49728f9646d059ca06  build/gerfalcon_ha/final/gerfalcon_ha.def

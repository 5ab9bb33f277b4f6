rfc final.def of the exit report case

"""Outrigger-LDPC reference model"""
